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

Release 1.3: one layout with spare cells
----------------------------------------

The spare-cell plan (DRQ slice plan, section One layout with spare cells) was reviewed twice before
its layout. Cases K1 to K7 come from the review that went with the spare-cell specification, and K8
is the point that review left open for the first full run. Cases R1 to R12 come from a reviewer who
had no part in the section, given the requirements and the plan alone, who worked three cases
through it: a fix in lane 5's requantizer that needs one gated flop with a synchronous reset and two
gates, an APB-side fix, and what each sign-off check sees before and after a fix. The plan was then
fixed. The own checks named here run on release 1.3's final layout with ``make spare-final-checks``,
and their bad inputs with ``make spare-final-checks-bad``. The spare check (``check-spares``) and its
bad inputs also run in CI on the stitched placement (``make spare-ci``). The status column gives the
release run of release 1.3 on commit 6cd02d4, which the README names (runs/ record *Release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - K1
     - The spare flops were fixed and dont_touch before global placement, so a stitcher that skips
       dont_touch cells left their scan inputs and scan enables undriven. The structure check
       failed, and a used spare could capture its scan input instead of D.
     - serious
     - The stitcher takes the spare flops into the chains. They carry no dont_touch (they are fixed,
       and the spare check holds their master), so the tree builder and hold repair reach them too.
       Each core chain takes 3 to 16 of them, 11.6 on average.
     - own check ``check-scan-shift`` with the spare flops counted per chain, sign-off structure and
       constrained checks of ``drq_spare``
     - passes: every chain shifts, 3 to 16 spare flops in each core chain; structure and constrained
       pass (release run of 6cd02d4)
   * - K2
     - A spare flop with D tied low has no clocked arrival at D, so its 96 D pins are unconstrained
       endpoints in each mode, and the flow fails on its first run.
     - serious
     - Each spare flop's D is on the net of its own scan input, so it is timed like a chain link and
       captures known data. A fix cuts that one link.
     - own check ``check-scan-shift``, sign-off constrained check, the flow's unconstrained-endpoint
       check in ``make spare-ci``
     - passes: constrained 19 of 19, every spare D on its scan input (release run)
   * - K3
     - With every spare flop on ``core_clk``, a fix that adds an APB-side register (a third
       synchronizer stage, a registered ``apb_pslverr``) has no flop on its clock, and a spare moved
       onto an ``apb_clk`` leaf stays in a ``core_clk`` chain without a lockup latch.
     - serious
     - The three groups moved off the parameter macro into the channel at band 0's west end (g00,
       g03 and g04), over the APB logic and the crossings, have ``flop0`` on ``apb_clk``, in the
       ``apb_clk`` chain, and ``flop1`` on the ungated ``core_clk`` (R3).
     - own check ``check-spares`` (clock and chain of each spare flop), ``make
       spare-final-checks-bad`` (a spare flop on the wrong clock or out of its chain)
     - passes: 3 ``apb_clk`` spare flops in chain 8; the clock and unchained bad cases fail (release
       run)
   * - K4
     - A fix adding a register to lane 5's requantizer needs its clock gate's clock. An ungated
       spare needs a hold mux plus reset gating, six of the group's gates, and spills into the next
       group 20 um away.
     - medium
     - In rows 0 and 1 of a lane-pair band, ``flop0`` of each group is on a lane's accumulate gate
       and ``flop1`` on its requantize gate, the pair's even lane in row 0 and its odd lane in row
       1, so every lane has both gates' clocks along its band. Each group has two AOI22 and two OAI22
       for a hold mux where one is still needed.
     - own check ``check-spares`` (clock of each spare flop by band), ``make
       spare-final-checks-bad``
     - passes: 28 accumulate and 28 requantize spare flops on their lanes' gates; the clock bad case
       fails (release run)
   * - K5
     - Groups near the loop logic landed in the 118% hot spot at the accumulator macro pins, where a
       later fix finds no tracks without moving cells, or a forward-select fix detours about 40 um
       in a loop with +54 ps of slack.
     - medium
     - The grid point nearest each pin edge moves to 12.5 um from the pins (10 to 15 um), a partial
       blockage caps the density around every group at 60%, and global route demand at each group
       stays below 100%.
     - global-route congestion at the groups in every run record, the distance rule of
       ``check-spares`` (bad input: a group moved away)
     - passes: worst group 91.9% (g07), no overflow in the final congestion report (release run)
   * - K6
     - The utilization was worked out over the standard-cell area alone, while the 53% counts the
       macros.
     - minor
     - Restated as (cells + macros) / core: 53.0% for release 1.1's function at the floorplan plus
       0.54 points of spares, about 53.6%.
     - own check ``check-utilization`` on release 1.3's floorplan, spares counted
     - passes: 53.56% at the spares stage (release run)
   * - K7
     - A metal fix cannot add hold cells, and release 1.1 had only +9.2 ps of hold at FF.
     - medium
     - One hold delay cell (``HB4xp67``) in each group, and hold at FF kept at or above release
       1.1's +9.2 ps.
     - sign-off slack of ``drq_spare``, hold at FF in ``func`` and ``shift``
     - passes: +12.25 ps at FF in both modes (release run)
   * - K8
     - The final netlist has 96 registers that the synthesized one lacks. With ``scan_en`` at 0
       nothing reads them, but how the equivalence checks pair them is not known until they run.
     - open
     - None in the design. The first full run shows the pairing.
     - sign-off equiv and rtl checks of ``drq_spare`` and ``make spare-equiv``, in the first full
       run
     - passes: sign-off equiv and rtl pass, and the equivalence checker gives EQUIVALENT with
       registers free (release run)

   * - R1
     - The lane-band groups have no ungated ``core_clk`` flop, while the south half also holds
       ungated registers (transposer bytes, gather, writeback, parameter sets). A gated spare
       clocks only while its lane's gate is open.
     - serious
     - In part. The lane-band assignment stays as K4 asks, and the channel groups now carry an
       ungated ``core_clk`` flop. The plan gives the recipe for the rest: a fix moves a spare flop's
       clock pin by metal onto a nearby ungated ``core_clk`` leaf, in the same chains. The spare
       check measures distance to complete groups, not to flops of each clock.
     - plan only; the practice fix keeps the logic and uses no spare flop
     - open
   * - R2
     - Lanes 0 and 1 had one gated group each, because the groups moved off band 0's bank 0 pins
       fell west of the pair and took ``apb_clk``.
     - medium
     - The groups moved off the accumulator pins take the lane rule wherever they land, so g06 and
       g09 serve lane 0 and g07 and g10 lane 1.
     - ``check-spares`` (clock of each spare flop), ``make spare-final-checks-bad`` (clock case)
     - passes: g06 and g09 on lane 0, g07 and g10 on lane 1 (release run)
   * - R3
     - The plan's APB example, a third stage on the APB request, needs a ``core_clk`` flop, because
       the request synchronizer sits in the responder on ``core_clk``.
     - medium
     - The channel groups have one flop of each clock. The plan names the acknowledge synchronizer
       for the ``apb_clk`` flop and the request synchronizer for the ``core_clk`` one, and says that
       the crossing entry then names three stages.
     - ``check-spares``; the sign-off crossings check of a later fix
     - passes: spare check (release run); the crossing entry of a later fix not run
   * - R4
     - A spare's D is a functional load of the flop ahead of it in its chain. Behind a
       synchronizer's first stage it gives that stage a second load, and the crossing check fails.
     - medium
     - The stitcher and the reordering after the tree move a spare ahead of any first stage it
       would follow, and no chain ends on a spare.
     - sign-off crossings check of ``drq_spare``
     - passes: sign-off crossings 7 of 7 (release run)
   * - R5
     - The router also moves neighbouring wires and clock trunks, so a fix routed like release 1.1's
       ECO shifts hold and skew well beyond its own nets.
     - medium
     - The plan has a fix route only its own nets, with the rest held as special nets, and its
       configuration keep the clock tree frozen with a goal on the nets rerouted.
     - practice metal-only fix (``make spare-metal-fix``, runs/ record *Release 1.3: a practice
       metal-only fix*)
     - passes in release 1.4: the router moved nine neighbours until the other nets were held as
       special nets; then only the connection list's 110 nets were rewired, and the frozen check
       of ``drq_metal`` kept the clock tree (records *Release 1.4: a metal-only fix on release 1.3*
       and *Release 1.4*)
   * - R6
     - The plan listed only some of the checks that a fix must pass, and nothing held M8 and M9.
     - medium
     - A fix runs the whole sign-off on its own configuration. Its frozen check keeps base layers,
       outline, pins, pin order and clock tree, with M8, M9 and their vias listed, and goals of no
       cell added or moved.
     - practice metal-only fix: ``check_metal_fix.py`` and the sign-off of ``drq_spare_fix``
     - passes in release 1.4: ``drq_metal``'s locked frozen check keeps base layers, clock tree,
       outline, pins, pin order and M8 and M9 against release 1.3, with 0 cells added, moved,
       removed or resized, and the own metal-fix check holds the rerouted nets to the connection
       list (record *Release 1.4*)
   * - R7
     - A metal fix is valid only on the taped-out base layers, and ``make signoff`` rebuilds release
       1.3 from its commit.
     - medium
     - In part. The release run compares the rebuilt final DEF with the development run by sha256,
       and a fix script names nets by register and spare names. No placement digest is committed
       and no ``[[rebuilt]]`` entry holds it.
     - release run of release 1.3 (sha256 of the final DEF)
     - in part: the release run's final DEF equals run 5's by sha256; no placement digest
   * - R8
     - Spare gates with tied inputs may need no entry in the sign-off, and an allowed name that
       matches nothing fails.
     - minor
     - Tried: a structure run with the spare gates allowed as constant outputs failed on eight
       names that match no finding, and the run without them passes. The configuration lists no
       entry, and names the spare gates in a comment with the reason.
     - sign-off structure check of ``drq_spare``, and the trial run in the run record
     - passes
   * - R9
     - Leaving the equivalence of the 96 unpaired registers to the first full run puts an hours-long
       risk at the end.
     - minor
     - The first full run proved it: the sign-off's equiv check passed and the equivalence checker
       proved the final netlist equal to the RTL with ``scan_en`` at 0.
     - sign-off equiv and rtl checks of ``drq_spare``, ``make spare-equiv``
     - passes
   * - R10
     - The partial blockages are removed after global placement, so repair and hold buffers can fill
       in around a group afterwards.
     - minor
     - In part. Demand at every group is judged after the tree and repairs, at global route, and the
       flow stops before detailed routing at 100%. Free tracks on the routed layout are not measured.
     - ``flow/spare_congestion.tcl`` in every run, figures in the run record
     - in part: worst group 91.9% at global route (release run of release 1.3); free tracks
       measured in release 1.4 around the nine groups that its fix uses (``make metal-tracks``,
       record *Release 1.4: a metal-only fix on release 1.3*), not around the others
   * - R11
     - The +9.2 ps of FF hold was prose only.
     - minor
     - Two goals in ``drq_spare.toml`` hold the FF hold slack of each mode at 9.2 ps or more, and the
       flow's hold repairs keep 12 ps.
     - sign-off goals check of ``drq_spare``
     - passes: goals 6 of 6 (release run)
   * - R12
     - The plan's synthesized area (6,337 um2) was below release 1.0's, and the margin to 54% was
       not given.
     - minor
     - The plan now gives the measured 6,420.7 um2 of release 1.1's netlist, 53.02% at the floorplan,
       53.56% with the spares and 84 um2 below 54%.
     - ``check-utilization`` on the spares stage
     - passes: 53.56% (release run)

Release 1.4: a metal-only fix on release 1.3
--------------------------------------------

The plan of the clip flag and its metal-only fix (DRQ slice plan, section A metal-only fix on
release 1.3) was reviewed twice. Cases E1 to E5 come from the review that went with the release's
specification, by a reviewer given the requirements, the plan and the released design, who worked
the section by reading. Cases F1 to F8 come from a second reviewer who had no part in the release,
given the requirements, the project's plan and the patch only, who also worked by reading and ran
nothing, so the delays in F3 are estimates. The bench runs named here are those of the patched
sources (``build/metal/src``), the own checks run with ``make metal-final-checks`` and their bad
inputs with ``make metal-final-checks-bad``. The status column gives the release run named in the
README (runs/ record *Release 1.4*).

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
     - Inside a lane the last-split tags stop at S7, and the S8 registers sit behind the
       requantizer gate, which closes with the last row still in them. A one-row tile that clips
       lane 7, followed by an idle drain, keeps the decision high, so every later read returns bit
       2 set; the unreset data registers can give 0x0000_2007 on the first quiet read after a core
       reset; first and middle splits behind a last row are counted.
     - serious
     - Each lane's decision is taken into a register on the free clock and qualified at S9 by the
       write enable, the S9 last-split tag. The tapped nets come from release 1.3's final netlist
       and each is checked against the patched RTL: by its function over all values of the
       registers it reads, and by the proof of the connected netlist before routing.
     - ``test=clip`` (one-row tile then idle and two reads, clipping first split behind a last
       row, first quiet read after a core reset), ``make metal-taps``, the pre-route proof
       (``metal-connect-equiv``), ``make metal-equiv``, sign-off equiv and rtl
     - passes: ``test=clip``, 70 of 70 taps, both proofs EQUIVALENT, equiv and rtl pass (release run)
   * - E2
     - The budget counted about half the gate levels. Decision, seven chain gates of x1 cells
       each driving about 40 um and the flag's logic come to twelve or more levels in one cycle.
     - serious
     - The lane registers give the decision and the chain a cycle each. The repeaters are BUFx2 and
       INVx2 of the groups on the way.
     - sign-off slack at SS, the new paths in ``reports/clip_paths.rpt`` and the run record
     - passes: lane registers +88.5 to +149.3 ps at SS, the chain to the flag +335.9 ps (release run)
   * - E3
     - A lane register on the requantizer gate misses rows: in a two-row tile whose second row
       clips, the clip is lost, and with the rows swapped the first row's clip counts twice.
     - serious
     - The lane registers are spare flops on the ungated ``core_clk`` from the north row.
     - ``test=clip`` (two-row tiles with the clip on either row, then bubbles and first splits),
       the spare check (the flops' clocks)
     - passes: ``test=clip``; the nine flops on ungated ``core_clk`` (spare check)
   * - E4
     - An APB reset during a STATUS read loses the flag: the core samples and clears it, then the
       access is dropped, and the next read returns bit 2 clear.
     - medium
     - None in the logic, because clearing at the end of the handshake would lose clips that come
       after the sample. The interface specification states that such a read can lose a pending
       clip.
     - ``test=clip`` (APB resets aimed at STATUS reads, with a clip pending), checked by that rule
     - passes: the bench's APB resets during STATUS reads (release run's bench)
   * - E5
     - The sample cycle of a read cannot be seen at the ports, so a row clipping in that cycle may
       be returned by this read or the next, and a bench that is exact when quiet fails on one.
     - medium
     - The specification states a rule a bench can check: every clip is returned by the read in
       progress when its row leaves S8 or by the next one, and a read returns the bit set only if
       some row clipped after the previous read was issued.
     - every run of the bench checks every STATUS read by that rule, and ``test=clip`` sweeps a
       clip over each cycle of a read
     - passes: bench 16 of 16 runs (release run)
   * - F1
     - The first connection list used 16 groups, 13 of them in the north row, so most of the
       strip's top edge had no complete group within 25 um (at (121.7, 62.6) um the nearest complete
       groups lay about 36.7 um away), and the plan's counts were wrong.
     - serious
     - The repeaters come from the groups that the chain already uses and lane 7 from g44, so the
       fix takes 9 groups. The spare check with the connection list holds the 25 um rule over the
       complete unused groups. The plan gives the counts as built: 48 gates and 9 flops.
     - spare check with the list (``metal-check-spares``), its moved-group bad case
     - passes: 9 groups used, worst point 22.15 um, moved-group case fails (release run)
   * - F2
     - The final netlist keeps the spare names, so an equivalence check that pairs registers by
       name has no partner for the nine used flops, and ``cmd_rdata[2]`` cannot be decided.
     - serious
     - Seen with the equivalence checker: INCONCLUSIVE. Its proofs read a copy of the netlist in which
       only the nine flops carry their registers' names (``eco/clip_registers.txt``). The sign-off's
       equiv and rtl checks read the final netlist as it is.
     - ``metal-connect-equiv``, ``metal-equiv``, sign-off equiv and rtl
     - passes: sign-off equiv paired the nine flops (87 unused listed alone), EQUIVALENT by the checker's copy
   * - F3
     - The decision taps the saturation cone of each lane and adds a link of up to 51 um, and the
       transposer bytes behind that cone had about 100 ps of slack.
     - medium
     - The fix stage reports each lane's byte slack before and after, and the new endpoints.
     - ``reports/clip_route.rpt`` and ``clip_paths.rpt``, sign-off slack
     - passes: bytes lose 13.5 to 34.5 ps and keep +86.7 ps or more at SS (record *Release 1.4: a metal-only fix on release 1.3*, run 3)
   * - F4
     - The shortest new hold path is from the flag's QN through the OAI22 into ``cmd_rdata[2]``, one
       gate between two flops, and the plan named the flag's loop.
     - minor
     - The plan names both, and the stage reports their hold at FF. g08's delay cell stays free for
       them.
     - ``reports/clip_paths.rpt``, sign-off slack at FF
     - passes: ``cmd_rdata[2]`` +31.8 ps and the flag +40.9 ps at FF, no delay cell used
   * - F5
     - The connection stage stops unless a used flop's D is on its scan input's net, while hold
       repair may have split a link.
     - minor
     - The nine chosen flops are plain links, and otherwise the stage stops and writes nothing.
       Another flop would then be taken.
     - ``flow/connections.tcl`` in every run
     - passes: the nine flops' D on their scan inputs (connection stage)
   * - F6
     - A row with an unknown sum after a core reset could make bit 2 unknown in a four-state run,
       and the bench fails on an unknown bit 2 even where such a row could explain it.
     - minor
     - None yet. No run showed an unknown bit 2. The weakness stays listed.
     - every run of the bench
     - open, not seen
   * - F7
     - The APB-reset exception of E4 was stated in the specification only.
     - minor
     - The plan states it too.
     - ``test=clip``
     - passes
   * - F8
     - The patch changes ``tests/bench/drq_blocks_tb.sv``, which the copy of the relu-patched
       sources does not hold.
     - minor
     - The copy takes the project's own benches too, before the patch.
     - ``make metal-src``
     - passes: the patch applies in every run

Release 1.5: power recovery
---------------------------

The power recovery plan (DRQ slice plan, section Power recovery) was reviewed twice. Cases W1 to W4
come from the review of the plan, by a reviewer given the requirements and the plan only, who worked
by reading, so its delays and power shares are estimates. Cases V1 onwards come from a second
reviewer who had no part in the release, given the requirements, the plan, the project's section and
the patch only, who also worked by reading and ran nothing. The bench runs named here are those of the
patched sources (``build/power/src``). The status column gives the release run named in the README
(runs/ record *Release 1.5*), and the figures of the development run agree with it (record *Release 1.5: power recovery*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - The plan's estimate took its saving from the 1.38 uW average of a register, which holds
       leakage and the data power of registers that load every cycle, and costed 136 gates at 0.3
       mW. At 1.1 uW of clock pin a register the transposer alone nets about 3.2 mW, short of the
       3.71 mW that the goal needs.
     - serious
     - The saving is taken from each group's clock-pin power in a report of release 1.4's sign-off
       power, the gates are costed at two or three registers each, and every seldom loading group
       was a candidate. The report showed 1.24 to 1.34 uW of clock pin a core register, 5.63 mW on
       the 4,492 registers that the 80 gates serve, 0.04 mW on the APB domain's registers (left
       ungated), and 0.06 mW of standard-cell leakage.
     - power report in the runs/ record *Release 1.5: power recovery*; ``logic_power_mw`` goal
     - passes: ``logic_power_mw`` 17.68 mW (release run)
   * - W2
     - Gates hung as plain sinks of the tree clock their registers late by the gate's delay, which
       costs hold at FF from ``byte_s9`` into the blocks and setup where a gated read register or
       parameter set launches; scan links into a gated group see the same skew.
     - serious
     - The tree builder counts each gate and the net below it as part of the path to the
       registers and hangs the gate early on its band's branch, so the gate's delay falls on the
       clock-gating check. Scan chains are ordered by clock leaf, so a gate's registers follow each
       other in their chain.
     - mean arrival at gated and ungated registers at SS and FF, clock-gating checks by gate
       (``make power-gates-finish``); hold at FF in both modes in the sign-off
     - passes: gated registers 4.2 ps (SS) and 1.0 ps (FF) after the ungated mean; FF hold +14.0 ps
   * - W3
     - An RVT swap with no floor slows the paths that a later metal fix must load, and hold trimming
       with no floor breaks release 1.3's one delay cell a group.
     - medium
     - No swap leaves a path under +60 ps at SS (the swap stage puts back any swapped cell on a
       path under +65 ps in the flow's timing), and hold repair keeps release 1.3's 12 ps margins
       so that FF hold stays at or above +9.2 ps (a goal of the sign-off configuration).
     - swap report (``reports/vt_swap.rpt``) with the share of cells by threshold voltage and the
       slack of the swapped cells; hold at FF in the sign-off
     - passes: 22,343 RVT cells, 0 SLVT, the worst path through a swapped cell +66.2 ps in the
       flow; FF hold +14.0 ps. The stage of the first release run (7c4953c) read only each endpoint's
       worst path and left 123 swapped cells under 60 ps (worst +36.6 ps); commit edda00e mended it
   * - W4
     - An enable that is only the load decode loses a synchronous reset of a gated register, and a
       property stated on the patched RTL holds by construction.
     - medium
     - The block count's gate also opens while ``rst_n`` is low. For every enable, a checker bound
       into release 1.4's RTL asserts on every edge of every bench run that a register keeps its
       value whenever its enable is low.
     - ``make power-enables`` (17 runs), ``make power-enables-bad`` (the next parameter set's enable
       without ``load_fields`` fails)
     - passes: 17 of 17 runs, every gate kind checked in each; the bad case fails
   * - V1
     - ``wb_ready`` (input budget 470 ps) drives the enables of the skid and block count gates, whose
       clocks arrive early by the gate and the net below it, so the clock-gating check from the port
       may hold far less than the "most of a cycle" that the section promises.
     - serious
     - The gates stay: they save 0.13 mW, and the sign-off times the clock-gating check from the
       port like any other port path. The section names these two gates as port paths. The flow
       reads the check at the skid gate as the worst of all 80 gates.
     - clock-gating checks by gate in the run record; sign-off slack in both modes at SS
     - passes: worst clock-gating setup +78.6 ps (skid gate, flow), sign-off setup +36.0 ps
   * - V2
     - The command copy's load multiplexer on ``start`` goes, so its 267 registers take data from
       the APB domain with only the gate's enable to qualify them, which a crossing check may not
       accept.
     - medium
     - None needed: the enable is the same ``start`` qualification, and the sign-off's crossing check
       accepts it (7 of 7 items on the patched netlist, with the three qualified crossings of release
       1.4 unchanged).
     - sign-off crossings
     - passes (trial run ``x1`` and the release run)
   * - V3
     - The section gives 0.06 mW of standard-cell leakage where the plan gave 1.22 mW, all LVT.
     - medium
     - The plan's figure holds the macros' 1.16 mW. Release 1.4's instance table sums to 0.06 mW of
       cell leakage at TT, so the swap stage stays, as the plan asks, but counts for little.
     - power report by group (runs/ record), leakage of the release run
     - passes: the report's leakage column
   * - V4
     - A mean arrival at gated and ungated registers hides one late gate, and paths between two gates
       (parameter word to next set, next to active set, block to read register to gather, command
       copy to the parameter macro) are not named.
     - medium
     - The gate report gives each gate's registers against the ungated mean at SS and FF, and the
       earliest and latest gate. Paths between gates are timed by the sign-off like every other path.
     - ``make power-gates-finish`` (``reports/power_gates_finish.rpt``); sign-off setup and hold at
       SS and FF
     - passes: every new gate within -9.2 to +20.9 ps of the ungated mean; sign-off hold +14.0 ps at FF
   * - V5
     - "A block's gate stays shut almost as often as a slot's would" holds at the workload's rates,
       not at the upper bound: with a last-split row every cycle a block's gate opens on 8 of 32
       edges and a slot's on 1.
     - minor
     - The section states both rates, the 1.55-point cost (2,048 OAI22x1 of 0.146 um2 over 19,282
       um2) and the expected net saving.
     - power by group of release 1.5 in the run record
     - fixed in the section
   * - V6
     - The enable checker's expressions are typed by hand, and an unknown enable loads a gated
       register where release 1.4's ``if`` held it (``blocks_sent`` with ``wb_ready`` unknown).
     - minor
     - A copy of release 1.4's RTL, its modules renamed, is bound into release 1.5's and driven from
       the same ports in every bench run, and all 10,287 registers and every output are compared in
       four states after each edge of both clocks. The final netlist is proved equal to the patched
       RTL with ``scan_en`` at 0. An unknown enable can arise only from an unknown port before reset,
       which no bench drives.
     - ``make power-lockstep`` (17 runs), ``make power-lockstep-bad`` (the active set's gate on
       ``s3_switch`` alone fails); the release run's equivalence
     - passes: 17 of 17 runs with no mismatch, on the release commit's RTL after the release run;
       the bad case fails
   * - V7
     - Keeping release 1.3's 12 ps hold margins does not by itself give +9.2 ps at FF on a tree with
       80 more gates, and the hold cells are only counted.
     - minor
     - FF hold of at least +9.2 ps in both modes is a goal of ``signoff/drq_power.toml``. The hold
       cells are read by cause against release 1.3's (runs/ record).
     - sign-off goals; hold cells by cause
     - passes: FF hold +14.0 ps; 3,092 hold cells against release 1.3's 2,568, the gates' two classes not removed
   * - V8
     - The sign-off's mutation check left two survivors in the gates' logic: lane 6's read gate with
       its beat compare inverted, and lane 4's ``s3_switch`` select stuck at 1 behind the active-set
       gate.
     - minor
     - Both are equivalent. Lane 6's register then loads at beat 5 of the same issue, and the block
       under read cannot change before its beat 7, because its credits return only then. The early
       active-set load takes ``next_fields`` at the ``s2_switch`` edge, when it still holds the fields
       that the active set took at the previous fetch. A test of the project's own bench
       (``drq_relu_cases_tb``, ``+test=fields``) switches groups back to back with opposite zero
       points, after resets and after rewrites of a held group's fields, and passes on both mutants
       as on the design.
     - sign-off mutants (bars 85% and 70%); ``drq_relu_cases_tb`` ``+test=fields``
     - passes the bars: 29 of 30 and 19 of 20; both survivors argued equivalent, not killed

Release 1.6: area recovery
--------------------------

The area recovery plan (DRQ slice plan, section Area recovery in a shorter outline) was reviewed by
one reviewer given the requirements, the plan and the released design, who worked by reading and ran
nothing, so the areas and track counts in the cases come from the LEFs, the flow's settings and the
run records. The status column gives the release run named in the README (runs/ record *Release
1.6*), and the development runs are in the record *Release 1.6: area recovery*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 14 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - A1
     - In a 50.76 um core the rows above the parameter macro are six, 57 um2, for the word
       register's 93 um2 of flops, and west of pair 0 the flops alone (1,149 of them) fill 70% of
       the free rows against 40% in release 1.5, before hold cells, decode and the spares pushed off
       the macro. Release 1.0 saw both a spread word register and a region in the 15 um channel
       overflow.
     - serious
     - The channel east of the parameter macro widens to 24 um and pair 0 moves east inside band 0.
       The word register takes a region in the channel, above the accumulator macros' height, so
       that its wires to the lanes leave above the pairs.
     - floorplan check (channel at least 24 um, pair 0's halo in band 0, and its bad case); the
       congestion figures at the west end in the run record
     - passes: channel 24.04 um, pair 0 at 59.45 um; west end at most 4.4% of gcells full on M2 and 6.2% on M6 (release 1.5: 4.1%, 8.5%), no overflow
   * - A2
     - The requirements ask for a 5:1 outline and 53% starting utilization. At 17,800 um2 the block
       starts near 63%, and at 54% the die could shrink by only 2%.
     - serious
     - None to the plan. The lower outline is the change this release is made for, as the period
       was for release 1.2, and it goes in the harder direction. Releases 1.0 to 1.5 keep the 53%
       and 5:1 checks, and release 1.6 is held to the figures that the plan derives.
     - own utilization check (62.9% within a point) and floorplan check (5.87:1)
     - passes: 62.86% at the floorplan with the spares; 72.0% at the end
   * - A3
     - Release 1.5's frozen table would fail on the outline, the pin shapes and M9 at the new
       height, and with the pin order alone a north pin moved along its edge or to another layer
       would pass.
     - lesser
     - ``drq_area``'s frozen table keeps only the pin order. The own floorplan check holds every
       north and south pin's x position, layer and width to release 1.0's final DEF, and every
       west pin's edge and order.
     - floorplan check and its bad case (``drain_data[37]`` moved 0.192 um along the edge)
     - passes: 273 north and 66 south pins equal, 105 west pins in order; the bad case fails
   * - A4
     - The 16% cut in horizontal tracks is an average. Across a macro pair M2 and M4 lose 39% and
       all horizontal signal tracks 29%, where the macro pin hot spots already reached 118% in
       releases 1.0 and 1.2.
     - lesser
     - The plan gives the cut per layer at the pairs, and the outline is judged at global route by
       the share of full gcells and the overflow at each pair and at the west end, layer by layer,
       against release 1.5 at the same stage.
     - congestion figures and map in the run record (``scripts/congestion_map.py``)
     - passes: no overflow at any pair after the repairs' route; M6 full in 7.5%, 6.4%, 28.4% and 6.2% of the gcells at pairs 0 to 3 (release 1.5: 7.1%, 7.8%, 29.4%, 7.1%)
   * - A5
     - A swap judged against the difference between two runs of one layout has a zero bar, since
       the same layout gives the same power on every run, so release 1.5's 0.013 mW of leakage
       would keep 22,343 RVT cells.
     - lesser
     - The swap is kept only if it saves at least 0.1 mW of logic power on the same routed layout.
     - ``make area-vt-trial``: sign-off power of the routed layout finished with and without the
       swap
     - passes: 17.811 mW without the swap, 17.629 mW with it, so the swap stays (0.182 mW)
