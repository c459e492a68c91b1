DRQ slice plan
==============

The DRQ slice sits between one GEMM core's 32 x 32 output-stationary INT8 array and the core's
writeback staging buffer. Each slice owns eight column lanes, so four slices drain a core and the
chip holds 64 of them. The slice takes the array's diagonal INT32 drain, sums K-splits in SRAM,
requantizes finished rows to INT8 and writes them back column-major in blocks of 8 x 8 bytes. It is
closed as one flat ASAP7 hard macro, top module ``drq``, with about 50,000 cells and nine SRAM
macros. Ports, registers and their behaviour are specified in the DRQ slice interface. This plan is
the rest of the specification, covering how the slice is built, clocked and laid out.

The design is one flat level. There are no hardened partitions, so timing is signed off on the
whole macro at once and no flat-timing script across a hierarchy is needed.

Targets
-------

These are the specification's limits. The sign-off configuration holds the same figures.

==========================================  =====================================================
Target                                      Limit
==========================================  =====================================================
``core_clk``                                937.5 ps, setup uncertainty 28 ps, hold 8 ps
``apb_clk``                                 10 ns, asynchronous to ``core_clk``
Shift mode                                  both clocks at 10 ns
Setup                                       SS, 0.63 V, 100 C, with 5% OCV
Hold                                        SS and FF
SLVT cells                                  at most 35% of cells, LVT unrestricted
Starting utilization                        53%
Static IR drop                              within 3% per rail
Accumulate loop                             one cycle, each lane's loop in its own path group
Latency                                     at most 10 cycles, without stalls, from the registered
                                            drain input of the last lane to the transposer input
Throughput                                  one row per cycle sustained in the testbench
Routing                                     signals on M1 to M7, M8 and M9 for power
==========================================  =====================================================

Port budgets, all in ``func`` mode, are taken from the block's edge:

=================================  =============  ====================================================
Ports                              Budget         Reason
=================================  =============  ====================================================
``drain_*`` inputs                 330 ps input   the array's last flops sit just across the north edge
``drain_ready``                    420 ps output  the array needs it before its own edge, 10 fF load
``wb_*`` outputs                   420 ps output
``wb_ready``                       470 ps input
``apb_*``                          5 ns each way
=================================  =============  ====================================================

For IR analysis each accumulator macro draws 2.0 mW and the parameter macro 0.4 mW.

Units
-----

Deskew
~~~~~~

The array sends lane l's element l beats after lane 0's, so every lane waits for the last one.
Lane l has its drain input register followed by ``LANES`` - 1 - l delay registers, and the row's
metadata (valid, row, group, first, last) has its input register and ``LANES`` - 1 delay registers.
Everything shifts only on a transferred beat. The cycle after the last lane's element is captured is
stage S0, where every lane's element of the row is at the end of its delay line. At ``LANES`` = 8 the
deskew holds 36 words of 32 bits and eight metadata words.

``drain_ready`` leaves the block straight from a register of its own, because the array needs it 420
ps before its edge. Copies of that register, one per lane pair, enable the input and delay registers
of their pair, so the enable never crosses the strip. Synthesis must keep the copies.

Accumulate
~~~~~~~~~~

Each lane adds the row's partial to the stored sum of its accumulator row, or to zero on a first
split, and writes the result back on every split. The macro reads at S0 and returns data at S1, but a
row read at S0 misses the writes of the three rows ahead of it. The row at S3 is written on the same
edge that captures the read address, and the two rows in S1 and S2 have not been written yet. So at
S2 a forward mux picks, nearest first, among the sums held at S3, S4 and S5 and the registered macro
data.

============================  ===================  ===============================
Row ahead of the one at S2    Where it is          Source of the old sum
============================  ===================  ===============================
1                             S3                   S3 sum register (the loop)
2                             S4                   S4 sum copy
3                             S5                   S5 sum copy
4 or more                     written              registered macro data
============================  ===================  ===============================

The one-hot selects are registered at S1 from compares of (bank, row, valid) against the rows at
S2, S3 and S4, which move to S3, S4 and S5 on the next edge. The loop itself is the S3 sum register,
a 4:1 one-hot mux, the AND that zeroes the operand on a first split, and the 32-bit adder back into
S3. Nothing else sits on it. Each lane's loop is reported as its own path group (``loop_lane0`` to
``loop_lane7``). When the row at S0 matches the row being written at S3, the read enable is dropped,
so the macro's undefined read-during-write result never occurs. That row's old sum comes from S5 two
cycles later anyway.

The sum copies at S3, S4 and S5, with their row, bank and valid tags, belong to the accumulate stage,
not to the requantizer, because a first or middle split at S4 or S5 must still feed the mux.

Requantize
~~~~~~~~~~

Only last-split rows are requantized, with the arithmetic given in the interface. The multiply and
the shift take two stages each to fit the clock at the slow corner.

======  ==========================================================================
Stage   Work
======  ==========================================================================
S3      bias added to the new sum, exactly in 33 bits
S4      products of the 33-bit sum with the low and the high byte of the unsigned scale
S5      the two products added into the 49-bit signed product
S6      arithmetic shift right by 0 to 31, keeping a guard and a sticky bit
S7      round to nearest even
S8      zero point added and saturated to INT8, or the zero point alone for a negative
        value with ``relu`` set (new in release 1.1)
======  ==========================================================================

Shift, zero point and, from release 1.1, the ``relu`` flag travel with the row from S4 on. The
``relu`` flag needs no arithmetic of its own: at S8 the rounded value's sign bit and the flag select
the zero point in place of the saturated sum. The rounded value is clamped to 11 bits before the
rounding stage, and the clamp keeps its sign, so the selection is exact for every ``q``. The flag
adds six flops to each lane (the next and active sets and S5 to S8) and no stage, so the latency
stays at nine cycles.

Parameter store and fetch
~~~~~~~~~~~~~~~~~~~~~~~~~

One single-port macro of 64 words x 256 bits holds the bias, scale, shift, zero point and (from
release 1.1) ``relu`` flag of the 32 column groups, two words per group. The lanes hold two sets of parameters, a next set loaded from
the macro and an active set that the arithmetic uses. A fetch starts when a last-split row whose
group differs from the held one enters S0. Fetching no earlier than S0 keeps at most one group
pending, which this two-deep scheme needs. The memory section below gives the fetch cycle by cycle.

Transposer and writeback
~~~~~~~~~~~~~~~~~~~~~~~~

Finished rows enter the transposer input register at S9. Output storage is a ring of four block
buffers of eight row slots each, split by lane, so each lane keeps its own byte of every slot (4 x 8
x 8 bits) in its own band. Rows fill slots in arrival order, and a block closes on its eighth row or
on a close marker, which fills the empty slots with zero bytes. A closed block is read out one lane
per cycle, each lane's eight bytes forming one 64-bit beat. The beat goes through the lane read
register, a pair gather register and the ``wb_data`` output register. With the write into the block
storage, beat 0 reaches the port F = 4 edges after the block's last row entered the transposer input
register. The gather runs along the south side of the strip to the
writeback pins in the middle of the south edge. ``wb_ready`` is taken into a skid register, so the
read-out sees it one cycle late and the skid register keeps the one beat that is already on its way.
The read issue register moves only when the read-out advances, and the lane read, pair gather, skid
and output registers all stall together on the skid register. At ``LANES`` = 4 a whole block fits in
those registers, so the issue register can be empty when a stall begins, and a block that completes
during the stall is issued only when the stall ends. At ``LANES`` = 8 the same happens only when
``wb_ready`` was low while a block's later beats were on the port. This is the cause of the
conditions on the no-idle-cycle rule and of the ``LANES`` = 4 figures in the DRQ slice interface,
sections Handshake and Throughput. No beat is lost or reordered, and the sustained rate with
``wb_ready`` high is the same.

Tile sequencer
~~~~~~~~~~~~~~

The sequencer owns the ``drain_ready`` register, the credit counter and the stall rules. It tags the
bank from bit 7 of the row address and passes first and last flags down the pipeline. Its rules are
in Stalls and Credit pool below.

APB registers and the clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_clk`` and holds the ID register, the staging register and the address
decode. Everything it needs from the core domain (STATUS, BLOCKS and the parameter macro) goes
through one four-phase request and acknowledge handshake, which is the only crossing in the design.
The core-side responder captures the request's address, write flag and 256-bit word into its own
registers on the cycle its synchronized request rises, and these registers drive the parameter
macro's inputs. STATUS and BLOCKS are kept in the core domain and read through the same
handshake. Details are under Clocks and resets.

Pipeline
--------

Nothing after S0 ever stalls. A row enters S0 only on a transferred beat, and from then on it moves
one stage per cycle.

=======  ====================================================================================
Stage    Registers and work
=======  ====================================================================================
deskew   drain input registers and delay lines, shifted by ``drain_ready``
S0       aligned row. Row address to the read ports of its lane pair. Parameter fetch starts.
S1       macro read data arrives (218 ps after the edge). Forward selects computed.
S2       registered macro data. Forward mux, first-split AND and 32-bit add, into S3.
S3       new sum, written back on every valid row. Bias add in 33 bits, into S4.
S4       multiply, first half
S5       multiply, second half
S6       shift
S7       round
S8       zero point and saturation
S9       transposer input register
=======  ====================================================================================

The latency target is counted from the registered drain input of the last lane, which is the S0
register, to the transposer input register at S9, so it is nine cycles against the specification's
limit of ten. The interface gives the same count as seen at the ports.

Memories
--------

Accumulator macros
~~~~~~~~~~~~~~~~~~

Lane pair p owns two ``fakeregfile_128x64`` macros, bank 0 and bank 1. Each holds 128 rows of two
32-bit sums, lane 2p in bits 31 to 0 and lane 2p + 1 in bits 63 to 32. Read and write ports are
separate and share ``core_clk``, so a read of one row and a write of another in the same cycle need
no arbitration. The write mask is tied to all ones. The macros are never cleared, because a first
split ignores what is stored.

In every cycle each bank sees at most one read and one write:

==============  ======================================  ===========================================
Port            Used by                                 Condition
==============  ======================================  ===========================================
read            the row entering S1 (address at S0)     valid row in S0 of this bank, and not the
                                                        same row as the valid write at S3
write           the row at S3                           valid row of this bank, every split
==============  ======================================  ===========================================

Parameter macro
~~~~~~~~~~~~~~~

The ``fakeram7_64x256`` macro has one port, so each cycle it does one of four things: read the
first word of a fetch, read the second word, serve an APB read or write, or nothing. Group g takes
words 2g (biases) and 2g + 1 (scale, shift, zero point and ``relu``). For a row R with a new group entering S0
at edge e, the fetch runs as follows:

=====  ===================================================================================
Edge   Event
=====  ===================================================================================
e      R enters S0. Word 2g is read.
e+1    Word 2g + 1 is read. Word 2g is registered at the macro.
e+2    Word 2g reaches the lanes' next bias. Word 2g + 1 is registered at the macro.
e+3    R enters S3 and the active bias loads from the next set. Word 2g + 1 reaches the next set.
e+4    R enters S4 and the active scale, shift, zero point and ``relu`` load from the next set.
=====  ===================================================================================

Each word waits one cycle in the next set before its row needs it, which leaves room for the one
register hop from the macro to the farthest lane. A second fetch can start at e + 2 at the earliest.
It loads the next bias at e + 4, after R has taken its bias at e + 3, so the two-deep scheme never
overwrites a word that is still needed. A fetch at e + 1 would need the port in the same cycle as
R's second word, which is why two fetching rows in a row cost a stall.

APB accesses take a cycle in which no fetch uses the port. The responder's address and data
registers drive the macro directly, so an APB write is a single cycle. Any APB write clears the held
group, and the next last-split row fetches again. An APB read returns the sub-word that the
address selects once the macro's output is registered.

Stalls
------

``drain_ready`` is a register, so every rule decides one cycle ahead, from the two rows next in line
in the metadata delay line, the credit count and the APB port request. The register is low in the
next cycle when any of these holds:

- the core domain is in reset,
- the credit count after this edge's takes and returns is below one,
- the row now entering S0 starts a fetch and the row behind it would need one too,
- an APB parameter access has waited eight cycles for a free port cycle.

The fetch stall makes single-split one-row tiles that change group on every row run at one row every
two cycles. This is a limit of the single-port parameter memory, and the throughput target covers
groups of two rows or more. The APB stall makes a hole in which no fetch starts, and the access takes
it. An access costs at most one stall cycle, and accesses are at least one handshake apart (several
``apb_clk`` cycles), so their effect on throughput is small.

Credit pool
-----------

Because nothing after S0 stalls, every last-split row that enters S0 must already own a slot in the
output storage. Credits count those slots. A credit is taken as a last-split row enters S0, and a
block's eight credits return when its last beat leaves the block storage. The pool must cover the
whole loop from a credit taken to the first row that can reuse it, or the drain stops even with
``wb_ready`` high.

We count the loop with every row a last split, one row per cycle, ``wb_ready`` high and the ring
empty at the start. Row r enters S0 at edge r.

======  ============================================================================
Edge    Event
======  ============================================================================
0       row 0 enters S0 and takes the first credit of block 0
7       row 7 takes block 0's eighth credit
16      row 7 reaches the transposer input register (S9)
17      row 7 is written into block 0, which is now complete
18      beat 0 is read into the lane read register
19      beat 0 reaches the pair gather register
20      beat 0 is on ``wb_data`` (F = 4)
25      beat 7 is read out, block 0 is free and the counter adds its eight credits
26      the ready register is set from the new count
27      the first row to use a returned credit enters S0
======  ============================================================================

So a credit is reused 27 cycles after it was taken, and rows 0 to 26 all need credits from the pool
before any come back. The pool must hold at least 27. Storage comes in whole blocks of eight, so
three blocks (24) are too few, and four blocks give P = 32 with five credits to spare. From then on
each block returns its eight credits eight cycles after the one before, exactly as fast as new rows
take them, so the pool never runs dry while ``wb_ready`` stays high and every block closes on its
eighth row. The spare credits also cover a further register in the gather or the ready path if the
layout needs one.

A close marker keeps credits equal to storage. A block closed after n rows still fills one block
buffer, so the marker takes its 8 - n missing credits as it enters S0, and the block returns eight
like any other. The count cannot go below zero on a marker, because the pool is a whole number of
blocks. With k closed blocks waiting and an open block holding n rows (n at least 1), the open block
needs a buffer of its own, so k is at most 3 and the pool holds 32 - 8k - n, which is at least
8 - n. A marker on an empty open block takes nothing.

Clocks and resets
-----------------

``core_clk`` runs the whole data path and both kinds of macro. ``apb_clk`` runs only the APB slave
and the staging register. The crossing between them is the handshake below, and no other signal
crosses.

=========================  ===========  ===========  ===========================================
Signal                     From         To           Method
=========================  ===========  ===========  ===========================================
``req``                    apb_clk      core_clk     two-flop synchronizer
``ack``                    core_clk     apb_clk      two-flop synchronizer
address, write flag, word  apb_clk      core_clk     held stable while ``req`` is high, captured after the synchronized ``req`` rises
error flag, read-back      core_clk     apb_clk      held stable while ``ack`` is high, sampled after the synchronized ``ack`` rises
APB domain reset           apb_clk      core_clk     reset synchronizer for the responder
=========================  ===========  ===========  ===========================================

Each reset pin is synchronized into its own domain by two flops, and every flop uses the
synchronized reset synchronously (ASAP7 scan flops have no asynchronous clear). ``scan_mode`` takes
the pin straight past the synchronizer. For the responder that pin is ``core_rst_n``, because it
runs on ``core_clk``, so in test mode no reset pin reaches flops of both clocks. The core-side responder (request synchronizer, acknowledge,
error flag and read-back word) runs on ``core_clk`` but is reset from the APB domain's synchronized
reset, synchronized again into ``core_clk``. It therefore leaves reset only after the APB side has
cleared its request, so a short APB reset can never make it see a stale request as new. While the
core domain is in reset, the responder answers every request at once with the error flag and passes
nothing to the core, so an access never waits on a core held in reset and is never replayed when the
reset ends.

A core reset alone empties the deskew, the pipeline, the transposer and the credits, keeps both
kinds of macro contents and holds ``drain_ready`` and ``wb_valid`` low. An APB reset alone returns
the APB slave and the staging register to their reset values and drops a pending request, while the
drain runs on. A parameter write cannot be torn by an APB reset, because the core uses only its own
copy of the address and data. The interface states both cases, the reset widths and the first
access after each reset.

The ``core_clk`` period must be at most a quarter of ``apb_clk``'s. A new APB request can follow
the end of the APB reset by one ``apb_clk`` cycle at the earliest, and in that time the responder's
reset, two or three ``core_clk`` cycles behind, must have ended.

Clock gates sit behind one wrapper around ``ICGx1_ASAP7_75t_L``, with the test enable on
``scan_en``. Each lane has two. One gates the deskew and accumulate registers, the sum copies at S3
to S5 included, and is open while the lane's input shifts or any valid row is in S0 to S5. The other
gates the requantizer's arithmetic registers. Synchronizers, SRAMs and clock gates each have a
wrapper module of their own.

Timing exceptions
-----------------

The constraints hold four kinds of exception, and each has its reason in the constraint files.

- Between ``core_clk`` and ``apb_clk`` every path is bounded by a maximum delay of one core period
  with clock latency ignored, and hold is not checked, because only the handshake crosses and its
  synchronizers resolve any overlap.
- The reset pins are bounded by the same maximum delay instead of being timed to an edge, and their
  hold is not checked. This is the one exception that stays within one clock. It holds because in
  functional mode each pin reaches only the first flop of its two-flop synchronizer. The sign-off's
  crossing check proves that structure on the routed netlist, where the pins are listed as
  synchronized crossings.
- ``scan_en`` and ``scan_mode`` are held at 0 by case analysis in functional mode and at 1 in shift
  mode.
- Synthesis alone leaves the reset pins' paths out (see the tool notes), and the layout and
  sign-off read the constraints without that exception.

Scan
----

The design is full scan with nine chains, each within one clock domain, so no lockup latches are
needed. Chains 0 to 7 run on ``core_clk`` and chain 8 on ``apb_clk``. The responder's flops are on
``core_clk`` and go on the core chains. The RTL has the scan ports with ``scan_out`` tied low.

Flops are swapped to ``SDFH`` scan cells after the floorplan, and the chains are first stitched by
location after the first global placement, so that placement and the early checks see complete
chains. The core flops are split by x position into eight groups of equal count, one per chain, and
each group is stitched in a serpentine.

Once the clock tree is built, the core chains are cut again by clock leaf, because a link between
flops on different leaves sees the skew between them and needs hold buffers. The leaves are sorted
from west to east and dealt out to the eight chains in equal shares of flops (1,225 or 1,226 each).
Within a chain the flops of one leaf follow each other in a serpentine, and the chain passes from
leaf to leaf in falling order of clock arrival at the fast corner, so that every link between leaves
launches no earlier than it captures. The chain's two westernmost leaves go first and last, nearest
the scan ports on the west edge. The ``apb_clk`` chain keeps its first order, and clock gating is
not changed. No chain ends on a synchronizer's first stage, because that flop may be metastable in
functional mode and would make the scan output unreliable. In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at 1. A shift
simulation through every chain is one of the project's own checks.

Floorplan
---------

Outline
~~~~~~~

The outline is a 5:1 strip with the array on the north and the writeback staging buffer on the
south, and its length is set by the array's column span. The architecture estimated about 50,000
cells and 7,700 um2 of cells. The first synthesis at ``LANES`` = 8 gave 41,175 cells, and at
``LANES`` = 4 21,917, so 8 is the legal value nearest the estimate. At the RTL freeze synthesis gives
42,015 cells, 10,113 of them registers, with 6,416 um2 of standard cells, so the slice is 16% under
the estimate in cells. No logic was added
or taken out to meet the figure. The nine macros add 3,803 um2:

=========================  ===============  =====  ===========
Macro                      Size (um)        Count  Area (um2)
=========================  ===============  =====  ===========
``fakeregfile_128x64``     8.36 x 33.6      8      2,247
``fakeram7_64x256``        33.25 x 46.8     1      1,556
=========================  ===============  =====  ===========

At the starting utilization of 53% the core needs (6,416 + 3,803) / 0.53 = 19,281 um2. The die is
5:1 and the core sits 2.16 um (eight rows) inside it on every side, so a die of height h gives a
core of (5h - 4.32) x (h - 4.32) um, which must equal that area. The floorplan script solves the
quadratic, rounds the core height to whole 0.27 um rows and the width to the placement grid, and
gets a core of 318.816 x 60.480 um (19,282 um2, 53.00%) in a die of 323.136 x 64.800 um (20,939
um2). All positions below snap to the placement grid.

The RTL is frozen at commit f5813a0, whose RTL has been unchanged since c450338, and the outline is
frozen with it: a die of 323.136 x 64.800 um (20,939 um2) around a core of 318.816 x 60.480 um, with
the core's lower left corner at (2.16, 2.16) um. The derivation above is the record of how these
figures were chosen. The floorplan settings now hold them as fixed figures (``DIE_AREA`` and
``CORE_AREA``), the floorplan check fails on a placed die or core that differs from them, and the
sign-off limits hold the die area to at most 20,940 um2. A later RTL change needs a reason from a
report, a review or a failing test.

Bands
~~~~~

The strip is cut into four lane-pair bands of equal width, 79.70 um each, under their own lanes'
drain pins. Each band holds its pair's input registers and delay lines in the rows under the pins,
its two accumulator macros on the south edge, the loop logic at the macro pins, and the
requantizers around them. Each lane's transposer bytes stay in its band. The west end of band 0
holds the APB slave, the crossing and the parameter macro.

Macros
~~~~~~

Both banks of a pair stand on the south edge of the core, back to back near the band's middle. Bank
0 faces its pins west and bank 1 faces its pins east, so the loop logic of the pair sits on both
sides within about 20 um of the read data. The parameter macro stands in the south-west corner,
mirrored so that its pins face east towards the lanes. Band 0's pair then sits east of its band's
middle, so that the rows between the two leave room for placement.

==================  =====  =========================  ===========  =============
Macro               Band   Lower-left corner (um)     Orientation  Pins face
==================  =====  =========================  ===========  =============
parameters          0      (2.160, 2.160)             MY           east
lane pair 0 bank 0  0      (50.428, 2.160)            R0           west
lane pair 0 bank 1  0      (58.788, 2.160)            MY           east
lane pair 1 bank 0  1      (113.356, 2.160)           R0           west
lane pair 1 bank 1  1      (121.716, 2.160)           MY           east
lane pair 2 bank 0  2      (193.084, 2.160)           R0           west
lane pair 2 bank 1  2      (201.444, 2.160)           MY           east
lane pair 3 bank 0  3      (272.764, 2.160)           R0           west
lane pair 3 bank 1  3      (281.124, 2.160)           MY           east
==================  =====  =========================  ===========  =============

The two banks of a pair abut, and their shared edge lies at the band's middle, moved east by less
than one M5 track pitch so that no track crosses a macro pin (see Routing). The pairs of bands 1 to
3 meet at 121.72, 201.44 and 281.12 um. Band 0's pair moves east to 58.79 um, so that 15 um
of rows stay free between the parameter macro and bank 0 for the parameter macro's pins and the
APB logic. Every macro has a 2.16 um halo, in which no cell is placed, so 10.7 um of rows remain
between the two halos. ASAP7 rows narrower than about 14 um beside a macro can miss their tap cells,
and the tap rule of the early sign-off run covers these rows. The rows above the accumulator macros
are 24.7 um tall and those above the parameter macro 11.5 um. Lane 0's input registers and delay
line sit in the rows above the parameter macro, next to the APB logic.

Parameter words leave the macro's output register and reach the lanes' next sets in one register
hop. The farthest next set, in lane 7, is about 300 um away, which the spare cycle of the fetch
covers.

Pins
~~~~

=========  ======  ===================================================================================
Edge       Layer   Pins and order
=========  ======  ===================================================================================
north      M5      ``drain_data`` of lane l spread evenly over the l-th of eight equal parts, in the order of the pin order file (bit 0 to the west)
north      M5      ``drain_row``, ``drain_group``, ``drain_first``, ``drain_last``, ``drain_valid`` and ``drain_ready`` at the middle of the edge, at a pitch of 0.48 um
south      M5      ``wb_data`` (bit 0 to the west), ``wb_valid`` and ``wb_ready``, centred on the middle of the edge at a pitch of 0.24 um
west       M4, M6  clocks, resets, scan ports and APB, placed by the pin placer on the west edge
=========  ======  ===================================================================================

The lane parts follow the array's column order from west (lane 0) to east, and the pin order file
(``flow/north_pins.txt``) lists them in that order for the integrator. Each part is 40.4 um wide,
so lane l's 32 data pins sit at a pitch of about 1.26 um. The drain control pins and
``drain_ready`` sit at the middle because the row metadata and the ready fan-out reach every lane
at the least distance from there. The 17 of them take 8.2 um, which lanes 3 and 4 give up at the
inner ends of their parts. The writeback pins fall between the macro pairs of bands 1 and 2, where
the gather meets.

Power
~~~~~

The standard-cell rails run on M1 and M2 along every row. Above them a lower mesh of vertical M5
and horizontal M6 straps at a pitch of 5.4 um ties the rails together, and an upper mesh of M7, M8
and M9, all at a pitch of 10.8 um, carries the current down from the block's supply pins,
which are the M9 straps themselves. The integrator therefore feeds every part of the strip from
above, and the static drop stays local.

=======  ==========  ===========  =========  ================================
Layer    Direction   Width (um)   Pitch      Role
=======  ==========  ===========  =========  ================================
M1, M2   horizontal  0.018        row        cell rails
M5       vertical    0.12         5.4        lower mesh, and over the macros to their M4 pins
M6       horizontal  0.288        5.4        lower mesh
M7       vertical    0.544        10.8       upper mesh
M8       horizontal  1.6          10.8       upper mesh
M9       vertical    1.6          10.8       supply pins
=======  ==========  ===========  =========  ================================

Over each macro the M5 straps drop vias onto the macro's M4 supply pins, with the same 2.16 um halo
as placement. The vias between the upper layers use a cut pitch that the design rules accept
(0.078 um from M6 to M8, 0.114 um from M8 to M9). For the IR analysis each accumulator macro draws
2.0 mW and the parameter macro 0.4 mW, with the cells' power from the workload run, against the
limit of 3% per rail. The drop is largest at the macro pairs, and the M7 pitch of 10.8 um is what
keeps it under 3% there.

The sign-off adds those 16.4 mW to the power that the macros' typical Liberty models give (50.0 mW),
so the analysis runs at 90.47 mW in both releases: 5.7 mW of clock, 13.9 mW of flops, 4.5 mW of
combinational logic (24.1 mW of the block's own logic, leakage included) and 66.4 mW of macros.
The drop is therefore pessimistic by the macros' Liberty power, and the block's logic alone can be
budgeted at about 24 mW. The integration notes give the figures of each release.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge and runs to the middle of the strip on a trunk along its centre
line, where it splits into a balanced tree that reaches the four band centres at equal delay. Each
band has one branch, which feeds the band's north rows (the drain input registers and delay lines)
and its south half (the loop logic and the macros). The macro clock pins hang on the register tree.
The drain input registers along the whole north edge must all see the clock within 5% of the period
(47 ps) of their mean arrival, because the array launches every lane on the same edge. The
balanced split makes that skew small by construction, and the tree builder is given a tighter bound
of 30 ps.
``apb_clk`` has a small tree of its own at the west end of band 0.

Routing
~~~~~~~

Signals use M2 to M7, and M1 only inside the cells. M8 and M9 carry only power.

The accumulator macros' M4 pins are 24 nm long, and the macro's own supply rails start 24 nm
further in. A via that lands on a pin from an M5 track spreads its M4 enclosure into that gap, and
the router cannot clear the spacing faults that follow. So the floorplan moves each pair east by
less than one M5 track pitch until no M5 track crosses a pin, and an M5 routing blockage covers the
76 nm strip between the pins and the macro's obstruction. A trial route without these left 1,559
markers, 97% of them at those pins, and none with them.

The 256 parameter word flops at the parameter macro's output are held in a placement region in the
rows above the parameter macro. Spread along band 0, their read data ran under band 0's macro pair,
and global routing overflowed there.

Flow
~~~~

The flow is a sequence of the team's own stage scripts, each saving its database and DEF:
floorplan, tap cells, power grid, scan flop swap, global placement, scan stitching, port buffers and
repair, detailed placement, clock tree with the scan order by clock leaf and repair at both
corners, global route with repair, detailed route, an ECO stage that repairs on extracted
parasitics and reroutes only the changed nets, and filler. The GDS merge, the layout picture and the
hand-off views follow.

Hold is repaired with the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``), which are barred
everywhere else with the other fractional drives. One of them gives a path the delay of three or
four buffers. The hold margin is 5 ps at the clock tree and at global route, because hold lost up to
7 ps from the tree's estimate to global route and 4 ps from global route to the extracted wires. On
the routed layout it is 2 ps, above the largest gap seen between the flow's final hold and the
sign-off's (1.6 ps at FF). The slice is
one flat level, so the sign-off times it whole and no timing script across a hierarchy is needed.

ECO of release 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 goes into release 1.0's routed database as a functional ECO, since release 1.0 is in
use at the GEMM core's integration. The RTL, model and testbench change is a patch that make
applies to a copy of the sources, and release 1.0's RTL, scripts and database stay as they are.

The patched copy is synthesized with release 1.0's settings. Its registers, macro inputs and output
ports are compared with the routed database by random simulation, with registers matched by name,
and the cones of the registers that differ (the eight transposer input bytes of each lane) and of
the new registers are copied into the database until they reach logic that it already has. The new
registers are scan flops on the clock net of a register of their own module, and each is linked
into its chain just ahead of the nearest flop on that clock net. The old cones are removed where
nothing else reads them. Release 1.0's cells are locked and held from repair while the new cells
are placed, repaired and legalized, only the nets whose pins changed are routed again, and
release 1.0's finish stage fills and writes the final files. The ECO has its own sign-off
configuration with the block's limits, release 1.0's final layout as its frozen start, and the
goals of no moved cell and at most twice the patch's cells added.

Speed grade at 1.2 GHz (release 1.2)
------------------------------------

Chips whose memory controller runs LPDDR5X-9600 need the slice with ``core_clk`` at 1.2 GHz, the
controller's command clock. Release 1.2 is that speed grade. It carries release 1.1's function bit
for bit, with release 1.1's testbench, and drops into release 1.1's place in the chip floorplan. Its
sign-off level is ``drq_1200``, with its own limits.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the ``core_clk`` period changes. The constraints use 833.3 ps, a hair under the clock's 833.33
ps, because the limits allow at most 0.8333 ns. The crossings' maximum delays follow the period,
since they bound a held word to one core period. Everything else stays as in release 1.1:

- ``apb_clk`` at 10 ns, scan shift at 10 ns, the modes ``func`` and ``shift``
- the 28 ps setup and 8 ps hold uncertainty, which belong to the clock source and do not scale
- every port budget, in picoseconds (see below)
- the outline (323.136 x 64.800 um), the pins, the pin order and the M9 supply straps, all held
  against release 1.0's final layout by the sign-off's frozen check
- the latency of exactly nine cycles and the throughput of one row per cycle

The block is laid out anew by the flow's own stages. Synthesis, placement, the macro positions
inside their bands, the clock tree and the cell choice are redone for the new period. Releases 1.0
and 1.1 keep their layouts and still rebuild from the same checkout.

Port budgets
~~~~~~~~~~~~

The array's last flops, the wire across the edge and the writeback buffer's flops stay where they
were, so their share of each port path does not shrink with the period. The port delays therefore
stay in picoseconds, and the block's own share of every port path shrinks by the full 104.2 ps. The
table takes release 1.1's worst port slacks at SS from its routed block (integration notes, section
Views) and moves them by that amount.

=================  ==============  =================  ===================
Ports              Budget          Slack at 937.5 ps  Expected at 833.3 ps
=================  ==============  =================  ===================
``drain_*`` in     330 ps input    +325.8 ps          +221.6 ps
``drain_ready``    420 ps output   +350.0 ps          +245.8 ps
``wb_data`` out    420 ps output   +254.0 ps          +149.8 ps
``wb_valid``       420 ps output   +254.3 ps          +150.1 ps
``wb_ready``       470 ps input    +93.6 ps           -10.6 ps
=================  ==============  =================  ===================

Only ``wb_ready`` goes negative. In release 1.1 it reaches the enables of the output register, the
skid register and the BLOCKS counter, about 170 flops, through a buffer tree, and its worst capture
register was clocked 42 ps before the mean arrival of the port registers that the budget counts
from. Timed at 833.3 ps with the flow's own extraction, release 1.1's layout misses by 13.8 ps at
``blocks_sent[10]`` (the 3.2 ps beyond the table's -10.6 ps lie between that extraction and the
read-back's). The fix belongs at that cause. A capture register clocked d ps later gains d ps, so the
path closes only when the capture registers of ``wb_ready`` are at most 42 - 13.8 = 28.2 ps early,
and the grade aims at 20 ps or less, before any repair of the path itself. The sign-off's own bound
on port registers (5% of the period from their mean arrival, 41.7 ps at 833.3 ps) is not enough on
its own. The worst path from ``wb_ready`` shows its capture register's clock arrival against that
mean.

Critical paths
~~~~~~~~~~~~~~

Every path with less than 104.2 ps of slack in release 1.1 fails at 833.3 ps. Release 1.1's routed
layout, timed at SS with its own extracted parasitics and the new period, has 383 such endpoints:

============================================  =========  ===========
Endpoints                                     Count      Worst (ps)
============================================  =========  ===========
Product halves at S5 (multiply)               272        -54.1
Loop sums at S3, all eight lanes              36         -50.4
Biased sums at S4                             29
Full product at S6                            28
Shifted value at S7                           8
BLOCKS counter (from ``wb_ready``)            8          -13.8
Others (skid valid, one transposer byte)      2
============================================  =========  ===========

The loop groups come to -10.4 ps (lane 3) to -50.4 ps (lane 6). The worst path needs about 6% less
delay, and SLVT cells are about 15% faster than LVT at SS, so a Vt change on the critical cells
alone can close it.

Utilization
~~~~~~~~~~~

The starting utilization stays at 53% (the own check allows 53 +/- 1%) in the fixed core of 19,282
um2, which holds 3,803 um2 of macros. The synthesized cells must therefore lie between 6,224 and
6,609 um2, within 3% of release 1.0's 6,416 um2. A full synthesis for speed near 800 ps takes about
a fifth more area on ASAP7 and would land near 60%, so synthesis at the new period is used only as
far as that window allows. Most of the speed has to come after the floorplan, from Vt changes,
sizing and buffering. Routed utilization was 60.4% in release 1.0 and will rise, so congestion is
judged at global route in every run.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's macro power of 2.0 mW per accumulator macro and 0.4 mW for the parameter macro
belongs to the 1.0667 GHz clock. The grade scales it with the clock to 2.25 mW and 0.45 mW, 18.45 mW
in all. With the dynamic power of the logic and of the macros' Liberty models scaled the same way,
release 1.1's 90.47 mW becomes about 101.6 mW:

==========================================  ===========  ===============
Part                                        Release 1.1  At 1.2 GHz
==========================================  ===========  ===============
Block logic, dynamic                        22.84 mW     25.70 mW
Leakage, all LVT                            1.22 mW      1.22 mW
SRAM macros, from their Liberty models      50.01 mW     56.26 mW
SRAM macros, the specification's addition   16.40 mW     18.45 mW
Whole block                                 90.47 mW     101.63 mW
==========================================  ===========  ===============

SLVT cells leak several times more than LVT cells, so each thousand SLVT cells adds a few tenths of a
milliwatt. The drop scales with the current, from 2.23% to about 2.5% on ``VDD``, within the 3%
limit. As in release 1.1 the figure is pessimistic, because the macros carry both their Liberty
power and the specification's.

Hold
~~~~

Hold keeps the 8 ps uncertainty, and release 1.1 had 9.2 ps of hold slack at FF. Faster cells and a
new clock tree move every hold path, so hold is repaired at both corners at every stage, with
release 1.0's margins (5 ps at the tree and at global route, 2 ps on the routed layout) and its
hold delay cells.

Levers, in order
~~~~~~~~~~~~~~~~

Each lever is judged at placement or global route from the worst paths, the loop groups and the
congestion map, before detailed routing:

1. Synthesis at 833.3 ps, as far as the utilization window allows.
2. SLVT cells on the paths that need them, within 35% of the cells. Synthesis maps to LVT alone, and
   the layout's timing repair may change a cell to SLVT.
3. Sizing and buffering by the same repair.
4. The loop logic placed at its macro pins.
5. Clock skew scheduling, only with a written plan and with hold checked at SS and FF.
6. An RTL change, last, with a report of the paths that no physical fix closed as its reason. It may
   only move logic between stages, because the latency must stay at exactly nine cycles.

Logic that uses a parameter field cannot move to a stage ahead of the one at which the field reaches
the active set (the bias at S3, and the scale, shift, zero point and ``relu`` at S4), because the
first row of a new group would then use the old group's field. Moving it earlier would mean
deriving the fetch schedule again and giving up its spare cycle. Moving logic later, up to S8, is
free.

``wb_ready`` is handled at its cause, as above, whichever lever closes the other paths.

The clock tree keeps its skew bound of 30 ps. The sign-off holds the port registers within 5% of the
period from their mean arrival on ASAP7, which is 41.7 ps at 833.3 ps, and 30 ps lies inside it
whichever way the rule is read.

One layout with spare cells (release 1.3)
-----------------------------------------

Release 1.1 is release 1.0's routed database with the ReLU added by an ECO, and neither layout has
spare cells. A fault found after a chip's base layers are made would therefore need new masks for
all layers. Release 1.3 is the layout for the next tape-out of the 1.0667 GHz block, with groups of
spare cells spread over the core, so that such a fault can be fixed by changing only M1 to M7 and
their vias. It carries release 1.1's function bit for bit, laid out as one design from synthesis at
937.5 ps. Its sign-off level is ``drq_spare``, with its own limits.

Drop-in and sources
~~~~~~~~~~~~~~~~~~~

Release 1.3 drops into release 1.1's place in the chip floorplan. These stay as in release 1.1:

- ``core_clk`` at 937.5 ps, ``apb_clk`` and scan shift at 10 ns, the modes ``func`` and ``shift``,
  the port budgets and the constraints
- the outline (323.136 x 64.800 um), the pins, the pin order and the M9 supply straps, held against
  release 1.0's final layout by the sign-off's frozen check, as for release 1.2
- the latency of nine cycles, the throughput of one row per cycle and release 1.1's testbench
- the floorplan, the macro positions in their bands, the power grid, the clock tree plan, the scan
  plan and the own checks, with the west pins taken from release 1.0's floorplan as in release 1.2
- LVT cells only

The sources are release 1.1's, ``rtl/`` with the ReLU patch applied to a copy. Release 1.1 already
synthesizes that copy with release 1.0's settings at 937.5 ps for its ECO, and a synthesis run of
release 1.3 would be the same run, so release 1.3 takes that netlist. Placement, the clock tree and
routing are new. The flow gains one stage, which inserts the spare groups after the power grid and
before the scan swap and global placement. Releases 1.0, 1.1 and 1.2 still rebuild to their own
layouts from the same checkout.

Spare groups
~~~~~~~~~~~~

A group holds what a small fix usually needs. Its cells are named ``spare_gNN_KIND``, with NN the
group's two-digit number and KIND as in the table. The masters are the ``_ASAP7_75t_L`` cells, so
``spare_g31_flop1`` is an ``SDFHx1_ASAP7_75t_L``.

======================  ========  ==========  ===================================================
Instances               Cell      Width (um)  Use in a fix
======================  ========  ==========  ===================================================
``inv0``, ``inv1``      INVx2     0.216       inverting a signal, such as a flop's QN where the
                                              true sense is needed
``nand0``, ``nand1``    NAND2x1   0.324       two-input logic, or a synchronous reset folded into
                                              a flop's data with the reset net on one input
``nor0``, ``nor1``      NOR2x1    0.324       two-input logic
``aoi0``, ``aoi1``      AOI22x1   0.540       and-or logic, and with the OAI22 pair a hold mux in
                                              front of a flop, for a register that loads only
                                              when its enable is asserted
``oai0``, ``oai1``      OAI22x1   0.540       or-and logic, and the other half of the hold mux
``xor0``                XOR2x1    0.648       a compare, a parity bit, or a bit inverted on a
                                              condition
``buf0``                BUFx2     0.270       a longer wire or more loads
``hold0``               HB4xp67   0.378       hold delay on a short path of the fix, because a
                                              metal fix cannot add hold cells
``flop0``, ``flop1``    SDFHx1    1.350       new register bits, already in the scan chains
``tie``                 TIELOx1   0.162       holds the group's gate inputs low
======================  ========  ==========  ===================================================

The 16 cells are 8.05 um wide in all, so a group is about 2.17 um2 at the row height of 0.27 um. The
delay cell is the largest of the hold delay cells that the flow's hold repair uses.

All gate inputs are on the group's tie net, ``spare_gNN_tielo``, and no gate output has a net. The
gates, the tie cell and the tie net are dont_touch, and all spare cells are fixed, so placement,
repair and the clock tree leave the groups as they are. The spare flops are not dont_touch, because
the tree builder stops at a dont_touch flop and hold repair must reach their scan links. The spare
check holds their master instead.

Grid
~~~~

We place 48 groups on a grid of 16 points along the strip and 3 across it. The core of 318.816 x
60.480 um is cut into 16 x 3 equal cells of 19.93 x 20.16 um, and each group starts at the centre of
its cell. Columns are numbered 0 to 15 from the west and rows 0 to 2 from the south, and a group's
number is 3 x column + row, from g00 to g47. No point of a cell is more than 14.2 um from its
centre, which leaves room for the moves below. The layout must leave no point of the standard-cell
area (the core rows outside the macro halos) more than 25 um from the centre of a complete group.

Release 1.0's tightest global-route gcells lay at lane pair 2's bank 0 pins, at 118% of what
detailed routing can fill, and release 1.2's at the same pair's bank 1 pins. A group in that spot
would leave a later fix no tracks, and a fix cannot move a cell to find them. So at each accumulator
macro pin edge, in each grid row that overlaps the macro's halo (rows 0 and 1), the grid point
nearest the pin edge moves to 12.5 um from the pins on the pin side, if it starts on the pair's
macros or halos or within 10 um of the pins. It is then kept 10 to 15 um from the pins and clear of
all halos. These points move (x of the group's centre in um, before any shift that keeps its box
clear of a halo):

=========  ===========  ==================  ===========  ==================
Lane pair  Bank 0 pins  Moved west to       Bank 1 pins  Moved east to
=========  ===========  ==================  ===========  ==================
0          50.43        g06, g07 at 37.93   67.15        g09, g10 at 79.65
1          113.36       g15, g16 at 100.86  130.08       g18, g19 at 142.58
2          193.08       g27, g28 at 180.58  209.80       g30, g31 at 222.30
3          272.76       g39, g40 at 260.26  289.48       g42, g43 at 301.98
=========  ===========  ==================  ===========  ==================

All of them start on a macro or its halo except g09 and g10, which start 4.75 um east of the pins of
lane pair 0's bank 1. The points of columns 0 and 1 in rows 0 and 1 (g00, g01, g03 and g04) fall on
the parameter macro. Each moves to the nearest free place that is clear of every halo and at least
6 um from every other group's centre. That takes g00, g03 and g04 east into the channel between the
parameter macro and band 0's bank 0, beside g06 and g07, and g01 north above the macro, beside g02.
The spares stage finds the core, the macros by master, their halos and their pin edges by query, so
no position is typed in.

.. image:: images/drq_spares.png
   :alt: The 48 spare groups of release 1.3 among the macros: three rows along the strip, the groups
         beside each accumulator pair 12.5 um off its pins, three groups in the channel east of the
         parameter macro and one above it


Around each group a partial placement blockage, the group's box grown by 2.16 um on each side, caps
the placement density at 60%, the placer's target density. Cells around a group are then packed no
tighter than elsewhere, and the group's wiring can find its tracks later. The blockages steer global
placement only and are removed after it, because the detailed placer reads every blockage as hard
and refuses the fixed cells under them. Repair, tree and hold buffers may then fill in around a
group, so global route demand is judged at each group after the tree and the repairs: it must stay
below 100%, the flow stops before detailed routing otherwise, and each run record gives it.

Spare flops
~~~~~~~~~~~

The spare flops are scan flops in the chains. Each one's D pin is on the same net as its own scan
input, the chain link from the flop ahead of it, and its QN drives the next link. In functional
mode it loads its neighbour's data, so its D is timed like any other flop's input and it captures
known data. A fix that uses the flop cuts only that link. The stitcher takes the spare flops in with
the other flops, which is why they carry no dont_touch. Hold repair may later put a hold cell on
either pin, so D and SI can end on two nets that the same link drives through buffers, which serves
the same purpose. The 93 spare flops on ``core_clk`` add 3 to 16 flops to each core chain, 11.6 on
average, and the three on ``apb_clk`` go into chain 8, so no chain mixes clocks.

A spare's D is a functional load of the flop ahead of it in the chain. Behind a synchronizer's first
stage it would give that stage a second load, which the crossing check fails, so the stitcher moves
a spare ahead of any first stage that it would follow.

A new register in a lane should get the clock of its neighbours without a change to the clock tree.
So the spare flops take their clock by band:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Groups
     - ``flop0``
     - ``flop1``
   * - Moved off the parameter macro into the channel at band 0's west end, below the macro's
       halo top (g00, g03 and g04)
     - ``apb_clk``
     - ``core_clk``, ungated
   * - The north row, above the accumulator halos, and g01 above the parameter macro
     - ``core_clk``, ungated
     - ``core_clk``, ungated
   * - Rows 0 and 1 of a lane-pair band, g06 and g07 included
     - accumulate gate of lane L
     - requantize gate of lane L

Beside lane pair p's macros the grid rows take the pair's lanes in turn: L is 2p in row 0 and
2p + 1 in row 1, where p comes from the accumulator macros' instance names and the band of a group
is cut as the floorplan cuts it, a quarter of the core's width each. Every lane then has both of its
gates' clocks in spare flops all along its band. In release 1.1 the even lanes' loop logic lay
mostly in the lower half of the band and the odd lanes' in the upper half. Lanes 0 and 1 have two
such groups each, g06 and g09 for lane 0 and g07 and g10 for lane 1. The lane-band flops hang on the
outputs of
``g_lane[L].u_lane.u_accumulate_gate.u_icg`` and ``g_lane[L].u_lane.u_requantize_gate.u_icg``. Both
gates are held open in reset, so a spare flop on them takes a synchronous reset like the lane's
registers. The channel groups stand over the APB logic and the core side of the crossings, between
the parameter macro and band 0's bank 0. Their ``apb_clk`` flop serves an APB-side register (a third
stage on the acknowledge synchronizer ``u_apb.u_ack_sync``, say), in the ``apb_clk`` chain. Their
``core_clk`` flop serves the responder, whose request synchronizer ``u_responder.u_req_sync`` runs
on ``core_clk``, so a third stage there takes that flop. A new synchronizer stage also moves the old
last stage's loads to the new one, and the crossing entry of the sign-off configuration then names
three stages.

The lane-band groups have no ungated flop, while the south half also holds ungated ``core_clk``
registers (the transposer bytes, the gather, writeback and the parameter sets). A fix there takes
the nearest spare flop and moves its clock pin by metal onto a nearby ungated ``core_clk`` leaf net.
All ``core_clk`` flops share the core chains, so the chain needs no lockup latch, and the fix's
timing run covers the one more load on that leaf.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The starting utilization counts the macros, (cells + macros) / core, as the utilization check
computes it. Release 1.1's synthesized netlist, which release 1.3 takes, holds 6,420.7 um2 of cells.
With the 3,803.3 um2 of macros in the core of 19,282 um2, that gives 53.02% at the floorplan. The 48
groups add 48 x 2.17 = 104.3 um2, or 0.54 points, so release 1.3 starts at 53.56%, inside the 53
+/- 1% that the own check allows, with 84 um2 to spare below 54%. The check reads the database of
the spares stage, with the groups in place, and counts them.

Power with the spares
~~~~~~~~~~~~~~~~~~~~~

At the workload a flop of release 1.1 draws about 1.4 uW, clock pin included (13.9 mW over about
10,160 flops). A spare flop's D follows its neighbour, so it switches like the others, and the 96
spare flops add about 0.13 mW, with about 0.05 mW more in the clock tree that drives them. The
spare gates only leak, a few hundredths of a microwatt each. The block's power then rises by about
0.2 mW from release 1.1's 90.47 mW, and the static drop stays near 2.23%.

Timing and hold
~~~~~~~~~~~~~~~

Setup and hold must meet at 937.5 ps at SS and FF in both modes, as in release 1.0. Release 1.1's
+56.8 ps of setup at SS and +9.2 ps of hold at FF are the reference for this layout. Hold at FF must
not fall below +9.2 ps, because a metal fix can add no hold cell. The sign-off configuration holds
that by a goal on the FF hold slack of each mode, and both hold repairs of the flow keep 12 ps,
since the flow's final hold read up to 1.6 ps above the sign-off's at FF. Rerouting the nets of a fix
moves the hold of the paths around it, and the fix itself has only its group's one delay cell for
the paths it adds.

What the sign-off sees
~~~~~~~~~~~~~~~~~~~~~~

The spare gates have their inputs tied and no loads. The sign-off's structure check takes such
tied-off cells for spares and reports no constant output for them. A trial configuration that
listed them by instance name as allowed constant outputs failed the structure check, because an
allowed name that matches no finding fails. The configuration therefore lists nothing under
``[[allow]]``, and names the spare gates' constant outputs by instance name, with the reason, in a
comment that the sign-off does not read.

The final netlist has 96 registers that the synthesized one lacks. With ``scan_en`` at 0 nothing
reads them, because their QN drives only the next scan input, so the equivalence holds. In the
first full run the sign-off's equiv check passed with the spare registers left unpaired and the
equivalence checker proved the final netlist equal to the RTL with ``scan_en`` at 0. The D of each spare flop is a timed chain link,
so the flops leave no unconstrained endpoint.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix is made on release 1.3's routed database, like the ECO of release 1.1, with the RTL
change as a patch that make applies to a copy of the sources. It keeps every cell, fill included,
where it is, and it changes only the wires and vias of M1 to M7. M8 and M9, the outline and the pins
stay. The fix has a sign-off configuration of its own with release 1.3's limits, whose frozen check
keeps the base layers (the same cells in the same places, fill included), the outline, the pins, the
pin order and the clock tree against release 1.3's final layout, with M8, M9 and their vias under
its layer list, and goals of no cell added or moved.

The router also moves wires next to the nets it is given, clock trunks included, whatever their wire
type. So a fix routes only its own nets, with every other net held as a special net while it routes,
and its wiring then goes back into the database. A goal on the nets rerouted holds it to the fix's
own nets. A metal fix is valid only on the base layers that were taped out, and ``make signoff``
rebuilds release 1.3 from its commit. The release run shows that rebuild equal to the development
run by the sha256 of the final DEF, and a fix script finds its nets by register and spare names,
never by the flow's generated net or buffer names.

The hand-off views of release 1.3 include a list of the spare cells with each one's instance name,
master and position, and for a flop its clock and chain. A fix takes the complete group nearest the
logic it changes whose flops have the clock it needs. It moves the gate inputs that it uses off the
tie net onto their new nets, gives the outputs that it uses a net, and cuts a used flop's D off its
scan link. The flop's scan input, scan enable, clock and QN link stay, so the chains keep their
lengths and a test program for release 1.3 still fits. Cells of the group that the fix does not use
stay on the tie net.

The fix runs the whole sign-off on its own configuration, like any level, and the project's own
checks. These matter most:

- the frozen check of the base layers, outline, pins, pin order and clock tree against release
  1.3's final layout
- setup and hold at SS and FF in both modes, on the fix's extracted wires
- the bench on the patched RTL, with a new test that fails on release 1.3's RTL and passes with the
  fix, then gate simulation, coverage and mutants
- the equivalence checks against the fixed RTL, with each used spare flop paired with its new RTL
  register
- structure, crossings (a new synchronizer stage changes the crossing entry) and electrical limits,
  since an x1 spare gate may now drive a long net
- the scan shift check through every chain
- the spare check on the groups that are left complete, including the 25 um rule

Example: a fix in lane 5's requantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Say a fault in lane 5's requantizer is fixed in the RTL by a one-bit register ``flag``, on the
requantizer's clock and cleared by the core reset, that is loaded with an existing signal ``c``, and
by one gate that combines ``flag`` with an existing net ``d`` ahead of some of ``d``'s loads. The
fix needs one gated flop with a synchronous reset and two gates.

Lane 5 is the odd lane of lane pair 2, so its groups are the row 1 groups of band 2: g25, g28 (12.5
um west of bank 0's pins), g31 (12.5 um east of bank 1's pins at x = 209.80 um) and g34. Each has
``flop1`` on lane 5's requantize gate.
We take the one nearest ``c``, ``d`` and ``d``'s loads, say g31, and use ``nand0``, ``nor0`` and
``flop1``:

===========================  ===============================  ===================================
Pin                          In release 1.3                   After the fix
===========================  ===============================  ===================================
``spare_g31_nand0/A``        ``spare_g31_tielo``              ``c``
``spare_g31_nand0/B``        ``spare_g31_tielo``              lane 5's synchronized core reset
``spare_g31_nand0/Y``        open                             ``spare_g31_flop1/D``
``spare_g31_flop1/D``        chain link, with its SI          ``spare_g31_nand0/Y``
``spare_g31_flop1/QN``       next chain link                  next chain link and
                                                              ``spare_g31_nor0/A``
``spare_g31_nor0/A``         ``spare_g31_tielo``              ``spare_g31_flop1/QN``
``spare_g31_nor0/B``         ``spare_g31_tielo``              ``d``
``spare_g31_nor0/Y``         open                             the loads of ``d`` that the fix
                                                              names, cut from ``d``
===========================  ===============================  ===================================

The flop stores the NAND of ``c`` and the reset, so its QN is ``c`` from the last requantizer cycle,
and 0 after a reset because the gate is open in reset. Its clock, SE and SI are not touched.

The checks then see the following. The frozen check finds the same cells in the same places and new
wires only on M1 to M7. Timing has new paths from ``c`` and the reset through ``nand0`` into the
flop, and from its QN through ``nor0`` to the loads, on lane 5's gated clock. If the path from ``c``
is short at FF, ``spare_g31_hold0`` goes in front of ``nand0``, and it is the only delay cell the
fix has there. The equivalence checks pair ``spare_g31_flop1`` with the RTL's new ``flag`` register
(clock gate and reset as in the RTL) and find the other 95 spare flops unread, as before. Scan shift
sees the same chains of the same lengths. The spare check leaves g31 out, because it is no longer
complete, and should find g30, g32 and g34 within 25 um of each point that g31 served.

A metal-only fix on release 1.3 (release 1.4)
---------------------------------------------

Release 1.4 takes release 1.3's base layers as made and adds the first change that chip software
asks for by metal only. A calibration loop that tunes the per-channel scale must know when
requantization clips, and software must tell this release from the earlier ones. So STATUS bit 2,
``clipped``, is set when a lane's output value on a last-split row was saturated, and ID reads
0x4452_5102. The interface specification gives the rule that the bit follows. Everything else at the
ports, their timing included, stays as in release 1.3. The sign-off level is ``drq_metal``, whose
locked limits freeze the base layers, the clock tree, the outline, the pins, the pin order and the
M8 and M9 wires against release 1.3's final DEF.

RTL change
~~~~~~~~~~

The change is the patch ``eco/clip.patch``, applied by make after the relu patch to a copy of the
sources under ``build/metal/src``, with the reference model and the testbench changes in the same
patch. ``rtl/`` and ``tb/`` stay as they are. The patch adds nine registers:

- ``g_lane[L].u_lane.clip_s9``: each lane's clip decision, taken every cycle from its S8 registers on
  the ungated ``core_clk``, as ``byte_s9`` is, and cleared by the core reset. The decision is
  ``!(relu_s8 && rounded_s8[10]) && (offset > 127 || offset < -128)``, with ``offset`` the zero-point
  sum that the saturation already uses.
- ``u_command.clipped``: the sticky flag beside the register map on ``core_clk``. It is set by
  ``write_enable & |clip_s9``, where ``write_enable`` is the S9 last-split tag, is cleared by a STATUS
  sample (``cmd_valid`` with the STATUS address) on the same edge that loads the read data, keeps a
  set on that edge, and is cleared by the core reset.

STATUS bit 2 reads the flag, and the ID constant changes in ``drq_apb``. Latency stays at nine
cycles, because no stage of the pipeline changes. A STATUS read that an APB reset cuts short can
lose a pending clip, since the core samples and clears the flag before the read completes. Clearing
at the end of the handshake instead would lose clips that arrive after the sample, so the interface
specification states the case.

The decision cannot use a tag at S8 inside a lane, because the last-split tags stop at S7 there,
and the S8 registers sit behind the requantizer gate, which can close with a row still in them. A
register on that gate would keep a stale decision or miss a row whose successor does not open the
gate. On the free clock the register holds whatever S8 shows, and the S9 write enable picks the
cycles in which a last-split row really leaves S8.

The patched RTL is synthesized at 937.5 ps with release 1.0's settings (``make metal-synth``). Nothing
is laid out from that netlist. It and its synthesis stages serve the equivalence proofs and the
sign-off's synthesis figures.

Finding the nets
~~~~~~~~~~~~~~~~

The fix is a list of connections on release 1.3's final netlist, ``eco/clip_connections.txt``. Its
combinational nets carry the names that synthesis gave them, so we find the nets by their logic
function. ``eco/net_functions.py`` evaluates the cone in front of each lane's ``byte_s9`` bits from
the cells' Liberty functions, with the lane's 20 S8 register bits as free variables, over all 2^20
values, and lists the nets that equal a wanted function or its complement. In every lane the cone
holds a net for ``offset > 127`` (``high``), one for the relu exception (``relu_s8 &
rounded_s8[10]``), and one that, NORed with the relu exception, gives the clip below -128. No single
net carries the whole decision, so each lane needs three gates:

::

    low   = NOR(relu_zero, x)          clip below -128, not sent to the zero point
    n     = NOR(low, high)             no clip
    d     = NOR(n, reset)              clip_s9's D: clip, held low in reset

The reset is a net of the core reset's buffer tree near the lane, in its active-high sense. The
same search over the responder's and the APB logic gives the STATUS decode (``cmd_valid`` and not a
parameter access, address 1) and the term that starts an ID read out of APB reset.

Cells
~~~~~

The lane registers are spare flops from the north row, whose groups are all on ungated
``core_clk``. The decision gates come from the group nearest each lane's S8 registers. The lanes'
logic lies in this order along the strip (x of the S8 registers in um):

=====  ========  ==================  ========================  ==========================
Lane   S8 at x   Decision gates      Register                  Chain gates
=====  ========  ==================  ========================  ==========================
7      307       g44                 ``spare_g44_flop0``       g44 ``buf0`` drives QN
6      226       g35                 ``spare_g35_flop0``       g35 ``nand0``
5      188       g27 (south row)     ``spare_g29_flop1``       g29 ``nand0`` and ``aoi1``
4      188       g29                 ``spare_g29_flop0``       (pair with lane 5)
3      163       g22 (middle row)    ``spare_g23_flop1``       g23 ``nand0``, ``inv0``,
2      157       g23                 ``spare_g23_flop0``       ``nand1`` (pair 2 and 3)
1      108       g17                 ``spare_g17_flop0``       g17 ``nand0``, ``aoi1``,
0      108       g15 (south row)     ``spare_g17_flop1``       ``buf0`` (pair 0 and 1)
=====  ========  ==================  ========================  ==========================

The spare flops have QN only, so the chain works on the complements of the lane registers and
alternates NAND and NOR stages. An AOI22 with both inputs of each pair on one net serves as a NOR2,
because a group holds only two NOR2 cells and a lane's decision takes three. The chain runs west
from lane 7, a gate for each lane or pair of lanes:

::

    p6  = NAND(QN7, QN6)                       lanes 7 and 6 clipped
    m4  = NOR(p6, NAND(QN4, QN5))              no clip in lanes 7 to 4
    p2  = NAND(m4, INV(NAND(QN2, QN3)))        a clip in lanes 7 to 2
    m0  = NOR(p2, NAND(QN0, QN1))              no clip in any lane

The S9 write enable exists only near the sequencer at x = 240 um, as ``u_sequencer.pipe_last[8]``
and one buffer, so its inverted copy is carried to the flag beside the chain, by the BUFx2 of g29
and g23 and the two INVx2 of g17. The flag is ``spare_g08_flop0``, 6 um from the responder, and
g08's gates do the rest:

::

    ns    = NAND(cmd_valid & !param, address == STATUS)
    set   = NOR(m0, !write_enable)
    n     = AOI22(set, set, INV(QN_flag), ns)  neither set nor held
    D     = NOR(n, reset)                      clipped's D
    read  = OAI22(ns, QN_flag, INV(old), INV(old))   cmd_rdata[2]'s D: old D, or the flag on a sample

The old D of ``cmd_rdata[2]`` is 0 whenever STATUS is sampled, since bit 2 of STATUS read as 0, so
the new D only adds the flag in those cycles. The ID read loads bits 0 and 1 of ``apb_prdata`` with
1 and 0 before the fix, and with the ID read term ``t`` of the old logic bit 0 takes ``XOR(old, t)``
and bit 1 ``NAND(n, n)`` with ``n = AOI22(old, old, t, t)``, all in g08.

Repeaters come from the groups that the chain already uses, and lane 7 takes g44 rather than g47,
because every group that a fix touches is lost to the next fix, and g47 alone covers the north-east
corner. The fix uses 48 gates and 9 flops of 9 groups, and leaves 39 groups complete. Every point of
the standard-cell area is then still within 25 um of a complete group, which the spare check with
the connection list requires.

=========================  ======  =========================================================
Use                        Gates   Groups
=========================  ======  =========================================================
Lane decisions             24      g44, g35, g27, g29, g22, g23, g17, g15
Chain                      8       g35, g29, g23, g17
Repeaters                  6       g44 and g17 (chain), g29, g23 and g17 (write enable)
Flag and read data         7       g08
ID                         3       g08
=========================  ======  =========================================================

Each used flop keeps its place in its scan chain. Only its D leaves the link, and its QN, which drives
the next scan input, gains the chain gate as a load. The connection stage stops unless each used
flop's D is on the same net as its scan input, so a link that hold repair split with a delay cell
would need another flop; the nine chosen ones are plain links.

Timing
~~~~~~

Each half of the path has its own cycle. The decision is local: from the S8 registers through the
existing zero-point sum, three spare gates and a link of up to 51 um to the north row (lanes 0 and 5,
whose gates sit in the south row). The taps load nets of the saturation logic, so the transposer
bytes behind it lose some slack, and the stage reports them per lane before and after the fix. Both
the decision into the lane register and the bytes must keep positive setup slack at SS, since a
metal fix cannot resize the cells of the cone.

The chain is about 260 um from lane 7 to the flag, in seven gates and two repeaters, with the
flag's logic after it, all in one cycle. The write enable's 190 um of wire runs beside it with its
four repeaters. A slow stage would take another group's BUFx2 or INVx2 as a repeater. The shortest new paths are from the flag's QN: through the OAI22 into
``cmd_rdata[2]``, one gate between two flops, and the flag's own loop through an inverter, the AOI22
and a NOR2. At FF they need no delay cell if the two flops' clocks are close, and g08's ``hold0`` is
left for them otherwise.

The fix's stage reports the slack of every new endpoint at each corner and mode in
``build/metal/flow/reports/clip_paths.rpt``, and the run record gives the figures.

The fix's stages
~~~~~~~~~~~~~~~~

``make metal`` builds release 1.4 from release 1.3's final database, in ``build/metal``:

1. ``clip_connect`` makes the connections without routing and writes the netlist. A spare gate's
   input must be on its group's tie net and its output open, a spare flop's D on its own scan input,
   a tapped net must exist and a tapped output must already drive it, and every new net needs one
   driver and a load, or the stage stops.
2. The equivalence checker proves that netlist equal to the patched RTL with ``scan_en`` at 0, before
   any wire is touched. This checks every tapped net. The checker pairs registers by name, so it reads
   a copy of the netlist in which the nine used flops carry the names of the registers they hold
   (``eco/clip_registers.txt``), and that renaming is all the copy changes.
3. ``finish`` opens release 1.3's final database again, makes the same connections inside an
   incremental global route, deletes the wires of every net whose pins changed (the new nets, the
   tapped nets, the tie nets of the used groups and the scan links that the used flops' D pins
   left), and closes the incremental route. The stage prints the overflow that remains and stops
   unless it is zero. Detailed routing then reroutes those nets, and the stage stops on any
   violation. The router moves wires next to the nets it routes, so every other net is held as a
   special net meanwhile, with its wire's shapes as special wires, and gets its own wire back after
   the route. Nothing is placed, resized or removed, and fill stays.

The final files, the GDS, the views and the spare list then follow as for release 1.3. The spare
list marks the cells that the fix used.

Module list
-----------

The RTL is in ``rtl/`` with one module per file and the file named after the module. The two macro
simulation models are in ``models/``.

============================  ======================================================================
File                          Contents
============================  ======================================================================
``drq.sv``                    top module, reset synchronizers, responder and the wiring of the units
``drq_sequencer.sv``          tile sequencer with the metadata delay line, S0 row, credits and the ``drain_ready`` register
``drq_delay_line.sv``         deskew delay line of one lane
``drq_lane_pair.sv``          lane-pair band with its ready copy, both accumulator banks and the pair gather register
``drq_lane.sv``               one column lane with its two clock gates
``drq_accumulate.sv``         forwarding mux, first-split select and the 32-bit loop of one lane
``drq_requantize.sv``         bias, multiply, shift with rounding, zero point, ``relu`` and saturation of one lane
``drq_param_port.sv``         parameter macro port shared by the group fetch and APB accesses
``drq_lane_buffer.sv``        one lane's transposer bytes, four blocks of eight rows
``drq_transpose_control.sv``  block ring, write slot at S9 and the read-out pipeline
``drq_writeback.sv``          writeback output registers and the ``wb_ready`` skid register
``drq_command.sv``            core side of the register map (STATUS, BLOCKS and parameter commands)
``drq_apb.sv``                APB3 slave, ID and staging registers, request side of the handshake
``drq_responder.sv``          core side of the handshake and the command port to the core
``drq_sync.sv``               two-flop synchronizer
``drq_reset_sync.sv``         reset synchronizer with the ``scan_mode`` bypass
``drq_clock_gate.sv``         clock gate wrapper around ``ICGx1_ASAP7_75t_L``
``drq_acc_ram.sv``            accumulator macro wrapper (``fakeregfile_128x64``)
``drq_param_ram.sv``          parameter macro wrapper (``fakeram7_64x256``)
============================  ======================================================================

Power recovery (release 1.5)
----------------------------

Release 1.5 carries release 1.4's function bit for bit and lays it out anew at 937.5 ps in release
1.0's outline, with release 1.0's pins, pin order and M9 straps and release 1.3's spare scheme, so it
drops in where release 1.4 stood. Its goal is the block's own power at the workload, which is the
clock network, the registers and the combinational logic with the macros apart, at most 20.8 mW
(release 1.4: 24.51 mW). The sign-off level is ``drq_power``, whose locked limits are release 1.3's
plus that goal (``logic_power_mw``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The run record "Release 1.5: power recovery" splits release 1.4's signed-off power by register group,
with each group's clock-pin power apart. A register on ``core_clk`` pays about 1.25 uW at its clock
pin whether it loads or not, and registers that load seldom pay almost nothing else. The candidates
and their clock-pin power are the transposer blocks (2,048 registers, 2.55 mW), the requantizer
parameter sets (992, 1.25 mW), the transposer read registers (512, 0.64 mW), the parameter word
beside the macro, the pair gather registers and the responder's command copy (about 256 each, 0.32
to 0.34 mW each), and a few small groups on the writeback and read-back side. The APB domain's
registers run at a tenth of the core's rate and draw 0.04 mW together, less than their gates would
cost, so they stay ungated. Leakage of the standard cells is 0.06 mW at TT, so threshold voltage
swaps change the goal very little.

Clock gates
~~~~~~~~~~~

The patch ``eco/clip.patch`` is followed by ``eco/power.patch``, applied by make to a copy of the
sources under ``build/power/src``. Every gate is an instance of the existing wrapper
``drq_clock_gate`` on ``core_clk``, with its test enable on ``scan_en`` so that every gate is open in
scan shift. Each enable is the decode that already selects its registers' load. Where a gate carries
a register's whole load enable, the load multiplexer goes, and where one gate serves registers with
different loads (the row slots of a block, the registers of a parameter set), each register keeps its
own select behind the gate. We keep the selects there because dropping them for every slot would take
1.55 points of utilization (2,048 OAI22x1 of 0.146 um2 in the 19,282 um2 core) and leave the block
below the 52% that the floorplan check allows. A block's gate opens on each of its eight rows' writes,
so with a last-split row on every cycle it would be open on 8 of 32 edges where a slot's gate would
be open on one. Under the workload it is open on 9.4% of the edges, which leaves 0.24 mW of the
transposer's 2.55 mW.

=====================================  ==============================  =====  ========  ==============================================
Gate (instance under the lane, pair    Registers                       Gates  Flops     Enable
or unit)
=====================================  ==============================  =====  ========  ==============================================
``u_buffer.g_block[b].u_gate``         block ``b`` of a lane           32     2,048     ``write_enable && write_block == b``
``u_buffer.u_read_gate``               ``read_data``                   8      512       ``advance && issue_valid && issue_beat == LANE``
``u_requantize.u_next_gate``           ``next_bias``, ``next_fields``  8      496       ``load_bias || load_fields``
``u_requantize.u_active_gate``         ``active_*`` (bias, scale,      8      496       ``s2_switch || s3_switch``
                                       shift, zero, relu)
``u_pair.u_gather_gate``               ``gather``                      4      256       ``advance && r1_valid && r1_beat[2:1] == PAIR``
``u_param_port.g_word[w].u_gate``      word ``w`` of ``param_word``    8      256       ``bias_read || field_read || apb_read``
``u_responder.g_copy[w].u_gate``       word ``w`` of ``cmd_wdata``,    8      267       ``start``
                                       with ``cmd_addr`` and
                                       ``cmd_write`` on word 0
``u_responder.u_answer_gate``          ``ack_rdata``                   1      32        ``start || (waiting && cmd_done)``
``u_command.u_answer_gate``            ``cmd_rdata``                   1      32        ``(cmd_valid && !param_access) || request_done``
``u_writeback.u_skid_gate``            ``skid_data``, ``skid_last``    1      65        ``!output_free && push``
``u_writeback.u_count_gate``           ``blocks_sent``                 1      32        ``(wb_valid && wb_ready && wb_last) || !rst_n``
=====================================  ==============================  =====  ========  ==============================================

The block count is the only gated register with a synchronous reset, and its gate also opens while
``rst_n`` is low, so the reset still reaches it. ``byte_s9`` and the lanes' clip registers load every
cycle and stay on the free-running clock, and the ID stays 0x4452_5102. No gate serves registers
spread along the strip: the lane and pair gates sit in their bands, and the parameter word and
command copy gates beside the parameter macro. The 80 gates serve 4,492 registers whose clock pins
drew 5.63 mW in release 1.4. Less what the gates leave open (about 0.8 mW at the upper bounds) and
their own clock pins (about 0.3 mW), that is about 4.5 mW, against the 3.71 mW that the goal needs.

Gating must change no register's value on any cycle. For every enable, a checker bound into release
1.4's RTL (``tests/bench/drq_gate_enables.sv``, ``make power-enables``) asserts on every edge of every
bench run that a register whose enable was low keeps its value, with four-state identity. That shows
on RTL without the gates that an enable misses no load and no reset. A copy whose next parameter
set enable lacks ``load_fields`` must fail it (``make power-enables-bad``). The patched RTL then runs
the locked bench and the extra benches, and the final netlist is proved equal to it with ``scan_en``
at 0. A lockstep run binds a copy of release 1.4's RTL, its modules renamed, into release 1.5's and
compares every register and output of the two after each edge of every bench run
(``tests/bench/drq_lockstep.sv``, ``make power-lockstep``).

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate clocks its registers late by its own delay unless the tree allows for it. That would cost
hold where ungated ``byte_s9`` writes the transposer blocks and where scan links enter a gated
group, and setup where a gated read register or parameter set launches into the writeback side or
the S3 and S4 stages. The tree builder therefore counts each gate and the net below it as part of
the path to the registers, and hangs the gate where a leaf buffer would stand, earlier on its band's
branch, so that its registers see the clock with their ungated neighbours. The gate's delay falls on
the clock-gating check at its enable instead, which has most of a cycle. Two enables come from a
port: ``wb_ready`` reaches the skid and block count gates, and the sign-off times those checks as
port paths with the 470 ps input budget. The run record gives the
mean clock arrival at gated and ungated registers at SS and FF (they must agree within the tree's
skew), the clock-gating checks by gate, and the tree's buffer count. Scan chains are ordered by clock
leaf, so a gate's registers follow each other in their chain and no scan link crosses a gate's delay
except where a chain passes from one leaf to the next.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis and the repairs use LVT cells. After routing, cells whose every path keeps slack to spare
at SS in both modes are swapped to their RVT twins, which have the same footprint and pins. No swap
may leave a path below +60 ps at SS, above release 1.1's worst of +56.8 ps, so that a later metal fix
can still load a net whose cells it cannot swap back. The clock network, the gates, the registers (whose RVT
twins have other setup and hold times), the hold cells, the port buffers and the spare cells are not
swapped, nor XOR2 and XNOR2, whose fast RVT library lacks the A to Y arcs. A swap only slows cells, so it cannot worsen
hold, and FF setup is read again after it. SLVT stays at 0%.

Hold
~~~~

Hold repair keeps release 1.3's margins of 12 ps, and the sign-off configuration holds hold at FF
to release 1.3's +9.2 ps or more in both modes as a goal, because a metal fix has only one delay
cell a group. The hold cells are counted by cause
(scan links between and within leaves, spare-flop links, ports, macro inputs, gated registers and
other registers) in the run record, against release 1.0's 1,728 and release 1.3's 2,568. Macro
inputs take most of them, because the macros ask for about 50 ps of hold at every corner.

Utilization
~~~~~~~~~~~

The patched synthesis gives 9,984.6 um2 with the macros against release 1.4's 10,165.0 um2, so with
the 84 um2 that the floorplan adds and the 48 spare groups the block starts at about 52.8%, inside
the 53 +/- 1% that the own check holds.

Area recovery in a shorter outline (release 1.6)
------------------------------------------------

Release 1.6 is a derivative for chips that can take a lower block. It carries release 1.5's function
bit for bit (the relu, clip and power patches on a copy of ``rtl/``, ID 0x4452_5102, the same 96
clock gates and the same locked bench and workload) and lays it out at 937.5 ps in an outline 15%
smaller, with latency still exactly 9 cycles and release 1.3's spare scheme. The layout starts from
release 1.5's synthesis (41,304 cells), so no RTL or netlist changes. The sign-off level is
``drq_area``. Its locked limits are release 1.5's with the die at most 17,800 um2, the block's own
power at the workload at most 18.6 mW (release 1.5's 17.68 mW and 5% for a denser tree and hold
repair), FF hold at least +9.2 ps in both modes, and a frozen table that keeps only each pin's edge
and order against release 1.0's final DEF. Release 1.6 is not a drop-in for releases 1.0 to 1.5,
and the integration notes say what changes for the chip.

Outline
~~~~~~~

The length stays 323.136 um, because the array's column span sets it, and only the height falls. At
the 0.27 um row pitch a die of at most 17,800 um2 allows 204 rows, so the die is 323.136 x 55.08 um
(17,798 um2). The core keeps its 2.16 um margins, which hold its edge on both the row grid and the
M4 tracks of the macro pins, so it is 318.816 x 50.76 um (188 rows, 16,183 um2).

===================================  ===============================  ===============================
Figure                               Release 1.5                      Release 1.6
===================================  ===============================  ===============================
Die                                  323.136 x 64.800 um, 20,939 um2  323.136 x 55.080 um, 17,798 um2
Core                                 318.816 x 60.480 um, 19,282 um2  318.816 x 50.760 um, 16,183 um2
Cells and macros at the floorplan    10,069 um2 (52.2%)               10,069 um2 (62.2%)
With the 48 spare groups             10,173 um2 (52.8%)               10,173 um2 (62.9%)
Placed at the end, with the tree,    about 11,670 um2 (61%)           about 11,650 um2 (72%)
hold cells and repairs
===================================  ===============================  ===============================

The own utilization check holds release 1.6 to 62.9% within a point at the stage that adds the
spare groups, and releases 1.0 to 1.5 to 53%. The floorplan check holds the outline to the
settings and its ratio to 5.87:1 instead of 5:1.

We depart from the requirements' 5:1 outline and 53% starting utilization on purpose. Staying at
54% would allow a die only 2% smaller, and the lower outline is the change that this release is
made for, as the period was for release 1.2. It goes in the harder direction, a denser start in a
smaller die, and every other target stands (design review, finding A2).

Macros
~~~~~~

The macros keep their orientations and their places on the south edge. The parameter macro (33.25 x
46.8 um) stays upright in the south-west corner with its 523 pins on M4 facing east, since turning
it would set those pins across M4's direction, and it now leaves only six rows above it. The
accumulator pairs (8.36 x 33.6 um each bank) stay back to back in their lane-pair bands, with about
15 um of rows above them instead of 25.

The west end has to hold the parameter word register (256 flops), the responder's command copy
(267), the APB write capture and address (267), the read-back word and APB read data (103) and lane
0's input register and delay line (256), with the hold cells at the parameter macro's inputs, the
APB decode and pair 0's loop logic on top. The rows above the parameter macro (57 um2) cannot take
the word register (93 um2 of flops), so the channel east of the macro widens from 15 um
(``PARAM_RAM_CHANNEL``) to 24 um, and pair 0 moves east with it to x = 59.45 um, its halo still
inside band 0 (design review, finding A1). The floorplan check holds the channel to at least 24 um
and pair 0's halo inside band 0.

The word register gets a placement region in that channel, between the parameter macro's halo and
pair 0's, from the accumulator macros' top edge (plus halo) to the top of the core: x = 37.57 to
57.29 um, y = 37.92 to 52.92 um, 296 um2. Its read data runs up the channel on the vertical layers,
and its wires to the eight lanes leave above the pairs, where M2, M4 and M6 all have tracks. A region
over the channel's whole height (tried first) sent those wires east over pair 0's macros at low
rows, where only M6 is free, and M6 over pairs 0 and 1 filled up (run record "Release 1.6: area
recovery"). The APB logic, the crossings and lane 0's input registers are placed east and south of
the region.

Pins
~~~~

The north drain pins and the south writeback pins keep release 1.0's x positions, layers (M5) and
widths, so the array and the staging buffer connect as before, and their order. The floorplan places
them by the same rules from the die's width, which has not changed, and the own floorplan check holds
each one to release 1.0's final DEF to the database unit (design review, finding A3). The 105 west
pins (APB, clocks, resets, scan) keep release 1.0's order and layers (M4 and M6). Their heights are
scaled by 55.08/64.8 and each is set on the nearest track of its layer that lies above the pin
before it and two tracks above the last pin on its layer, which puts them between y = 0.68 and
54.40 um. As in release 1.0 they reach their logic over the parameter macro on M5 to M7.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches (``flow/pdn.tcl``): M1 and M2 rails, an M5 and M6
mesh at 5.4 um and an M7 to M9 mesh at 10.8 um. Laid over the lower core, M8 has 10 straps in place
of 12 and the 59 M9 straps are 50.8 um long instead of 60.5 um, so the same 84 mW comes in through a
shorter strap set. The static drop must stay within 3% per rail.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The tree is built as in release 1.5, with the gates hung as leaves on their bands' branches and the
trunk along the strip. Two things change.

* Each macro's clock buffer is a BUFx12f instead of a BUFx4. The BUFx4 took 44 ps at FF to drive a
  macro's two clock pins, so the macros were clocked 25 to 35 ps after the registers that write them,
  and their inputs needed 1,551 hold cells.
* Once the tree is built, the chains take the leaves behind each clock gate one after another
  (``SCAN_GATE_ORDER``), so that a chain crosses a gate's delay only where it enters or leaves the
  gate's registers.

The port registers' clock arrival must stay within 5% of the period of their mean at each corner,
and the gated registers' mean within the tree's skew of the ungated mean. The run record gives both,
the clock-gating checks and the tree's buffer count and power against release 1.5's 720 buffers and
4.26 mW.

Spare cells
~~~~~~~~~~~

The 48 spare groups stay on a 16 by 3 grid, whose rows now lie about 17 um apart, with the same
kinds and masters and the same rule for the groups pushed off a macro. Every point of the
standard-cell area must lie within 25 um of a complete group, and the global route demand at every
group must stay below 100%.

Hold and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair keeps release 1.5's 12 ps margins, and no delay cell may stand ahead of an input port
buffer (``HOLD_KEEP_PORT_NETS``), which keeps each port buffer on its port net. The hold cells are
counted by cause on every run, and no class may grow against release 1.5's 3,092 cells without a
named cause. Release 1.5's threshold voltage swap, with its 60 ps floor at SS on the path through
every swapped cell, is kept only if it saves at least 0.1 mW of logic power at the workload against
the same routed layout finished without it (``make area-vt-trial``), because the same layout gives
the same power on every run (design review, finding A5). SLVT stays at most 35% of the cells.

Routing
~~~~~~~

Horizontal tracks are what the lower outline takes away. Across the strip they fall by 16%, but
across a macro pair M2 and M4 exist only in the rows above the macros, 15.0 um instead of 24.7 um
(39% fewer), and with M6 over the whole height the horizontal signal tracks there fall from about
2,150 to 1,520 (29% fewer). The parameter words for lanes 2 to 7 and the gather cross the pairs.
The outline was therefore judged first at global route, layer by layer, against release 1.5 at the
same stage: the share of gcells that are full and the overflow at the west end and at each pair
(design review, finding A4). Detailed routing starts only with no overflow left after the repairs'
route.

Verification
------------

The reference model and the self-checking testbench are written from the interface, not from the
RTL. The testbench runs are listed below, and each one ends with its own pass line.

===================  =====================================================================================
Run                  Checks
===================  =====================================================================================
``test=workload``    sustained hazard workload at one row per cycle, prints ``rows_per_cycle`` and ``latency_cycles``, and gives the activity for power
``test=hazards``     one-, two- and three-row tiles, same-row updates one to four beats apart, bank switches
``test=credits``     the credit loop, ``wb_ready`` low for long stretches, the pool empty
``test=close``       close markers in every position, tiles of 1 to 9 rows, short tiles sharing blocks
``test=groups``      group changes, the half-rate case, APB parameter accesses during traffic
``test=resets``      each reset alone in mid-traffic, accesses before, during and after each reset
``test=apb``         register map, reset values, error responses and staging
===================  =====================================================================================

The project's own scripts cover the targets that the sign-off command does not measure: the SLVT
share, the starting utilization, the one-cycle loop in each lane's path group, a scan shift through
every chain, a four-state reset simulation and the floorplan and scan targets.
