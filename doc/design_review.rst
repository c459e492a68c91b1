Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Findings S1 to S6, M1 to M7 and N1 come from that review. Cases R1
to R3 come from a second review of the revised plan. Every fix below is part of the plan and of the
DRQ slice interface. The status column gives the result of the bench runs, the flow and the whole
sign-off run of the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - With every row a last split and ``wb_ready`` high, a block's credits come back only after its
       last beat has left, about 27 cycles after its first credit was taken. A pool of 26 made row
       26 + 8k wait for block k, and the drain ran at 0.92 to 0.96 rows per cycle.
     - serious
     - Credits return when a block's last beat leaves the block storage. The pool is derived from
       that loop cycle by cycle and set to four blocks of eight (32). The workload has stretches in
       which every row is a last split.
     - ``test=workload`` (``rows_per_cycle`` over those stretches), ``test=credits``
     - passes, ``rows_per_cycle`` 1.0
   * - S2
     - Block A full and waiting, ``wb_ready`` low, and block B closed early with one row. The seven
       empty slots were not charged, so more rows were admitted than the storage could hold, and
       since nothing after S0 stalls, rows were overwritten.
     - serious
     - Closing a block takes its missing credits, and ``drain_ready`` waits until the pool has a
       credit. Because the pool is whole blocks, the count never goes below zero.
     - ``test=close`` (close with ``wb_ready`` low and the pool nearly empty)
     - passes
   * - S3
     - The close request was not ordered with the rows it closed. A tile's last rows were still in
       the array when the close reached the transposer, so the block left without them and they
       joined the next tile.
     - serious
     - The close is in band, as a marker behind the tile's last row (see R1).
     - ``test=close`` (marker while the last rows are held back by ``drain_ready``, tiles of 1 to 9
       rows)
     - passes
   * - S4
     - An APB access during a core reset waited for the whole reset, because the core side of the
       handshake was held in reset, and was then carried out after it. A reset between the
       acknowledge and its synchronizer made an access run twice.
     - serious
     - The responder runs on ``core_clk`` but is reset from the APB domain. While the core is in
       reset it answers every request at once with the error flag and no effect.
     - ``test=resets`` (accesses before, during and in the first cycle after a long core reset, in
       mid-traffic)
     - passes
   * - S5
     - An APB reset cleared the request, address and staging word on one ``apb_clk`` edge while the
       core still saw the synchronized request for two or three cycles. A write granted then stored
       the reset address with mixed data.
     - serious
     - The core copies address and data into its own registers, which drive the macro, as the
       synchronized request rises, and uses only that copy.
     - ``test=resets`` (APB reset at each phase of a pending parameter write, the word whole old or
       whole new)
     - passes
   * - S6
     - In a two-row tile A1, B1, A2, B2, A2 needs A1's sum from S4. A1 is not a last split, so the
       requantizer clock gate, which held the S4 copy, never loaded it, and A2 added to a stale sum.
       Three-row tiles failed the same way at S5.
     - serious
     - The sum copies at S3 to S5 and their tags belong to the accumulate gate, which is open while
       any valid row is in S0 to S5. The requantizer gate covers only its arithmetic.
     - ``test=hazards`` on RTL and netlist (the sign-off's gate-level runs), with the clock gates in
       place
     - passes on RTL, on the synthesized and the routed netlist
   * - M1
     - The deskew was written for eight lanes. At ``LANES`` = 4 lane 3 waited four beats, and the
       latency grew to 13 cycles.
     - minor
     - Lane l is delayed by ``LANES`` - 1 - l beats, and S0 is set by the last lane.
     - first synthesis at both values of ``LANES``, ``latency_cycles`` in ``test=workload``
     - passes, ``latency_cycles`` 9
   * - M2
     - At least 8,400 flops follow from the planned structures, so cells come to about 7,700 um2
       rather than 6,200, and the planned 307 x 61 um core would start near 61% full.
     - minor
     - The outline is estimated at about 330 x 66 um and is set from the first synthesis. It is
       frozen with the RTL at 323.136 x 64.800 um.
     - first synthesis, floorplan check (utilization and the frozen die and core), the sign-off's
       die area goal
     - passes, 53.00%, die 20,939 um2
   * - M3
     - The outline's length is the array's column span, but a 45 um block without drain pins sat at
       the west end, so lanes were up to 42 um away from their columns.
     - minor
     - Lane l's pins sit in the l-th equal part of the north edge. Band 0 holds the parameter macro
       and the APB logic at its west end.
     - floorplan check (pin sides and order)
     - passes
   * - M4
     - After stitching each ``scan_out`` was an unconstrained endpoint, and a free ``scan_mode`` put
       ``core_rst_n`` straight onto every core flop in timing.
     - minor
     - In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0, and the reset and scan pins get
       their own constraint entries, each exception with its reason.
     - unconstrained-endpoint check of the flow, early sign-off run
     - passes
   * - M5
     - A core reset in the middle of a block cut the block short, and a consumer that counts beats
       stayed out of step on every later block.
     - minor
     - The writeback consumer is reset with ``core_rst_n``, as the integration notes state.
     - ``test=resets`` (no partial block after a core reset)
     - passes
   * - M6
     - Single-split one-row tiles that change group on every row need two reads of the single-port
       parameter macro per row, so they run at half rate.
     - minor
     - None within the memory plan. The specification states the half rate, and the sustained figure
       covers groups of two rows or more.
     - ``test=groups`` (half rate measured and checked)
     - passes
   * - M7
     - A row read at S0 could hit the row being written at S3, whose read data is undefined. That
       data was never selected, but the case costs nothing to remove.
     - minor
     - The read enable drops when the row at S0 matches the valid row written at S3.
     - ``test=hazards``, with an accumulator macro model that stops the run on a read and a write of
       one row in the same cycle
     - passes
   * - N1
     - The limits have overlapping port entries, which looked ambiguous.
     - none
     - Not taken. The sign-off command binds each key to the first entry that matches, so drain and
       writeback ports take their delays from the named entries and their driver and load from the
       general one, and ``drain_ready`` keeps its 10 fF load.
     - port budget check of the sign-off run
     - passes
   * - R1
     - Single-split tiles of 8 and 6 rows run back to back in bank 0. Only the second needs a close,
       at its row 5, which enters S0 eight cycles after the first tile's row 5, less than one
       ``apb_clk`` period. A close register written early closed the first tile after six rows, and
       one written late mixed the second tile with the next.
     - serious
     - The register is replaced by an in-band marker, a beat with ``drain_valid`` low and
       ``drain_last`` high, which closes the open block behind the rows ahead of it.
     - ``test=close`` (tiles of 8 and 6 rows back to back in bank 0 with no pause, then the marker)
     - passes
   * - R2
     - Closing the last block of every short tile made each two-row tile with two splits cost eight
       credits and eight beats for four rows, so the drain fell to 0.5 rows per cycle, and to 0.25
       with one split.
     - serious
     - Consecutive tiles share blocks in arrival order. Only a marker, sent before the drain goes
       idle, closes a partial block.
     - ``test=close`` (200 two-row tiles of two splits and 203 of one split, sharing blocks, at
       full rate), ``test=workload``
     - passes, 1.0 rows per cycle
   * - R3
     - With ``apb_rst_n`` low from 9 to 22 ns, the APB side cleared its request only at 30 ns, but
       the responder, reset from the pin through ``core_clk`` flops, left reset near 24 ns, saw the
       request still high and performed the write that the reset should have dropped. A pin rising
       near 27 ns could also let it capture a cleared or mixed word.
     - serious
     - The responder's reset synchronizer is fed from the APB domain's synchronized reset, so it
       leaves reset only after the request has cleared. The minimum reset widths are stated.
     - ``test=resets`` (APB resets of two ``apb_clk`` cycles at 48 phases of a pending parameter
       write)
     - passes

Release 1.1: ReLU
-----------------

The ``relu`` bit of release 1.1 was reviewed as a change to the plan and the interface, with the
cases below worked through the requantizer step by step. Cases E1 to E7 come from the team that
wrote the change. Cases V1 to V3 come from a later review by a reviewer who had no part in the
change or in release 1.2, and who worked from the requirements, the plan, the interface's ReLU
section and the change itself. That review found no fault in the RTL, the reference model or the
design description of the change, only the three gaps in its testbench below. The locked testbench
cannot change, so their cases stand in a second bench of the same top
(``tests/bench/drq_relu_cases_tb.sv``, runs ``arithmetic``, ``switch`` and ``resets``), which the
sign-off runs for release 1.1 and for release 1.2. Against release 1.0's RTL all three runs fail.
The status column gives the bench runs of the patched design and the sign-off of the ECO layout that
the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - Release 1.0 called bits 31 to 29 of a field word stored and ignored, so software may leave
       any value there (the testbench itself writes random bits). With bit 29 set, release 1.1 turns
       ReLU on: acc = -50, bias = -6, scale 1, shift 4, zero point 10 gives 10 where release 1.0 gave
       6.
     - serious
     - No hardware fix, because the register map must not change. The interface marks bit 29 as new
       in release 1.1, and the integration notes tell software to write it as 0 for release 1.0's
       results.
     - ``test=relu`` (bit 29 cleared between tiles gives release 1.0's bytes), the random runs with
       random bits 31 to 29
     - passes
   * - E2
     - A ReLU taken on the sum with the zero point misses a case. With q = -3 and zero point 127,
       q + zero point is 124, which is not negative, so the byte would be 124 where the formula
       gives 127.
     - serious
     - The sign is taken from the rounded value q at S8, ahead of the zero point.
     - ``test=relu`` (worked examples with zero point 127 and -128)
     - passes
   * - E3
     - The shifted value is clamped to 11 bits before rounding. A clamp that wrapped or went towards
       zero would turn q = -2^32 (acc = -2^31, bias = -2^31) into a value that is not negative, and
       ReLU would let -128 through.
     - moderate
     - The clamp keeps the sign (-512 for every value below the range), and the plan says so.
     - ``test=relu`` (last worked example, 0 with ``relu`` set), the RTL check of the ECO netlist
     - passes
   * - E4
     - Groups A (``relu`` set) and B (clear) on consecutive rows. A flag read from the active set at
       S8 would give A's last row B's flag, because B's fields reach the active set at B's S3 switch,
       one cycle after A's row has left S3.
     - serious
     - The flag travels with the row from S4 to S8, beside the zero point.
     - ``test=relu`` (groups 7 and 8, equal but for ``relu``, in pairs of rows at full rate and
       changing on every row)
     - passes
   * - E5
     - The ECO adds 48 scan flops. A test program built for release 1.0's chain lengths shifts the
       wrong bits into every chain that gained a flop.
     - moderate
     - The integration notes give release 1.1's chain lengths, traced from the ECO layout.
     - own scan shift check on the ECO layout
     - passes
   * - E6
     - The new flag registers at S5 to S8 follow one another with no logic between them, on one
       clock leaf, so a few picoseconds of skew fail hold at FF.
     - minor
     - The ECO stage repairs hold on the new paths with the kit's hold delay cells.
     - sign-off slack of the ECO layout at FF
     - passes
   * - E7
     - Loading the active flag on every cycle instead of at the group switch gives the same flag,
       because the next set is loaded exactly one cycle before each switch. This is the same as
       release 1.0's surviving zero-point mutant, and it is not a fault at the ports.
     - none
     - None needed. A mutant of this kind survives and is listed.
     - sign-off mutants of the ECO configuration
     - see the README
   * - V1
     - A write to the parameter words of the held group, while its rows stream, must reach the rows
       taken after ``apb_pready``. A sequencer that kept the held group after an APB write would use
       the old active set, and all eleven runs of the locked bench pass it, because their writes to
       a held group come between tiles that change group or after the traffic has ended.
     - moderate
     - A bench case rewrites ``relu`` of the held group and of the pending group under traffic.
       Release 1.1's RTL clears the held group on any APB write, as the plan says.
     - ``tests/bench/drq_relu_cases_tb.sv`` run ``switch`` (fails on that fault at cycle 3363)
     - passes
   * - V2
     - The ``relu`` run switches groups in a fixed pattern, so the row four cycles behind any row
       has the same group. A flag read from the active set at S8, instead of travelling with the
       row, fails only on the last three of 96 rows of that run's last section.
     - minor
     - Switches between groups that differ only in ``relu`` at 1 to 7 beats apart, with bubbles,
       first splits and irregular runs of rows.
     - run ``switch`` (fails on that fault at cycle 1712)
     - passes
   * - V3
     - The corner cases of the flag are reached only by random sums. With ``relu`` set, a sign
       taken from bit 9 of the rounded value turns q = 512 into the zero point, and a floor
       rectified before rounding turns -0.25 at shift 2 with zero point 5 into 6 instead of 5.
       Both pass the worked examples of the ``relu`` run.
     - minor
     - 24 hand-computed corners with ``relu`` set and clear, checked against the reference model,
       and a read-back of the words.
     - run ``arithmetic`` (fails on both faults)
     - passes

Release 1.2: speed grade at 1.2 GHz
-----------------------------------

The grade's plan (DRQ slice plan, section Speed grade at 1.2 GHz) was reviewed twice before its
layout. Cases G1 to G5 come from the review that went with the grade's specification. Cases P1 to
P6 come from a reviewer who had no part in the grade, given the requirements and the plan alone, who
worked the grade's budgets through at 833.3 ps. The plan was then fixed. The status column gives the
run of the grade that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The core is 19,282 um2 with 3,803 um2 of macros, so 53 +/- 1% leaves the synthesized cells
       6,224 to 6,609 um2. A full synthesis for speed near 800 ps takes about a fifth more area
       on ASAP7 and lands near 60%, and listing the target as missed above 54% would have relaxed
       it.
     - serious
     - The target stands. Synthesis at the new period is used only as far as the window allows,
       and the speed comes mainly from SLVT cells, sizing and buffering after the floorplan.
     - own check ``check-utilization`` on the grade's floorplan, congestion at global route in
       every run record
     - passes
   * - G2
     - The drop-in footprint was held only by the project's own configuration, so a narrower die,
       two swapped lanes in the pin order or moved M9 straps passed every locked limit.
     - serious
     - The grade's locked limits carry ``[frozen]`` with release 1.0's final layout as the start,
       keeping outline, pins and pin order, and the M9 layer. The pin placer follows the netlist,
       so the grade takes its west pins from release 1.0's floorplan.
     - sign-off frozen check of ``drq_1200``
     - passes
   * - G3
     - The locked goal allowed ten cycles of latency, so a tenth stage would pass while the
       integration notes promise nine and the core's scoreboard counts them.
     - medium
     - The grade's goal is exactly nine cycles, and an RTL change may only move logic between
       stages.
     - ``test=workload`` (``latency_cycles``), sign-off goals
     - passes
   * - G4
     - The macro power differs from the specification's 2.0 mW and 0.4 mW.
     - minor
     - Not taken. Those figures belong to the 1.0667 GHz clock, and the grade scales them with the
       clock to 2.25 mW and 0.45 mW, on the safe side (about +2 mW and +0.05% of drop).
     - sign-off ir
     - passes
   * - G5
     - The clock's period is 833.33 ps, and an SDC written from 1.2 GHz exceeds the locked 0.8333
       ns by 0.03 ps.
     - minor
     - The constraints use 833.3 ps.
     - sign-off sdc check
     - passes
   * - P1
     - The plan tied the ``wb_ready`` fix to the sign-off's port-register bound. Release 1.1's
       capture register was 42 ps early and the path missed by 13.8 ps at 833.3 ps, so a register
       brought just inside 41.7 ps gains 0.3 ps and still misses by 13.5 ps. The path closes only
       with the capture registers at most 28.2 ps early.
     - serious
     - The plan gives that condition and aims at 20 ps or less. In the grade the logic from the pin
       to the enables is 73 ps shorter than in release 1.1, so the path meets with +53.3 ps at SS
       although its worst capture register is still 40.6 ps early. The aim was not reached, and the
       path no longer needs it.
     - sign-off slack and clocks, the view read-back's ``wb_ready`` row, run record of release 1.2
     - path met, aim not reached
   * - P2
     - The plan gave the tree builder the 47 ps bound of 937.5 ps. A drain input register 44 ps
       from the mean would pass that and fail the sign-off's 41.7 ps at 833.3 ps.
     - medium
     - The plan now gives the builder's real bound of 30 ps, inside 41.7 ps whichever way the rule
       is read.
     - sign-off clocks
     - passes
   * - P3
     - Moving every full-cycle slack by 104.2 ps turns ``wb_ready``'s +93.6 ps into -10.6 ps, but
       the plan's timing of release 1.1 at 833.3 ps gave -13.8 ps.
     - minor
     - The two come from different extractions (the view read-back's and the flow's), and the
       plan says so. P1's target is taken from the worse figure.
     - plan, section Port budgets
     - not a test
   * - P4
     - Moving part of the multiply from S4 into S3 needs the scale when the row enters S3, but the
       active set loads it only at S4, so the first row of a new group would use the old scale (a
       result wrong by a factor of two for scales 0x0100 and 0x0200).
     - medium
     - The plan says that logic using a parameter field cannot move ahead of the stage at which
       the field reaches the active set. No RTL change was needed for the grade.
     - ``test=groups`` if an RTL change is ever made
     - not needed
   * - P5
     - The scan order puts a chain's two westernmost leaves first and last, so the link from the
       first leaf to the next one need not launch after it captures.
     - minor
     - None needed in the plan. Hold is repaired in shift mode at both corners, and the order is
       kept.
     - sign-off slack in ``shift`` at FF, own check ``check-scan-shift``
     - passes
   * - P6
     - Release 1.1's function adds 48 core flops, so the chains cannot hold 1,225 or 1,226 flops
       each as the plan gives for release 1.0.
     - minor
     - The flow deals the grade's flops out to the chains in equal shares from its own netlist,
       and the floorplan check holds them to one flop of each other.
     - own checks ``check-scan-shift`` and ``check-floorplan`` on the grade
     - passes
