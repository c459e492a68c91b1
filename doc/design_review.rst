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
cases below worked through the requantizer step by step. No reviewer without a part in the change
was available, so this review was made by the team that wrote the change, and the independent review
of the change stands open. The status column gives the bench runs of the patched design and the
sign-off of the ECO layout that the README names.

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
