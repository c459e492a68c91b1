DRQ slice interface
===================

The DRQ slice drains ``LANES`` columns of the GEMM core's 32 x 32 output-stationary array. It adds up
the INT32 partial sums of each output row across K-splits, requantizes the row to INT8 on its last
split and writes the results back column by column, in blocks of eight rows. This page describes
what can be seen at the ports and through the APB registers. The testbench is written from it, and
the internal structure is described in the DRQ slice plan. The page describes release 1.1, and the
one thing that it adds to release 1.0, the ``relu`` bit of the requantizer, is marked where it
appears. Release 1.2, the 1.2 GHz speed grade, behaves exactly as release 1.1 at every port and
register, cycle for cycle, with ``core_clk`` at 833.3 ps. Only the timing of its ports differs.
Release 1.3 behaves exactly as release 1.1. Release 1.4 adds the STATUS bit ``clipped`` and a new
value of ID, and these are marked new in release 1.4 where they appear. Everything else in release
1.4, the timing of its ports included, is as in release 1.1.

Parameters
----------

===============  =======  ==================================================================
Parameter        Default  Meaning
===============  =======  ==================================================================
``LANES``        8        Column lanes in the slice. The legal values are 4 and 8.
``SCAN_CHAINS``  9        Scan chains. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``apb_clk``.
===============  =======  ==================================================================

Figures below hold for both values of ``LANES`` unless a section gives one for ``LANES`` = 4.

Ports
-----

All inputs are sampled and all outputs change at the rising edge of the clock given in the table.

===============  =============  ===  ==========  ====================================================
Port             Width          Dir  Clock       Meaning
===============  =============  ===  ==========  ====================================================
``core_clk``     1              in               Data path clock, 937.5 ps period (833.3 ps in release 1.2)
``apb_clk``      1              in               APB clock, 10 ns period, asynchronous to ``core_clk``
``core_rst_n``   1              in   async       Core domain reset, active low
``apb_rst_n``    1              in   async       APB domain reset, active low
``drain_data``   32 x LANES     in   core_clk    Lane l's INT32 partial sum in bits 32l+31 to 32l
``drain_row``    8              in   core_clk    Accumulator address of lane 0's element (bit 7 selects the bank)
``drain_group``  5              in   core_clk    Column group of lane 0's element, used on last splits only
``drain_first``  1              in   core_clk    Lane 0's element is the first K-split of its row
``drain_last``   1              in   core_clk    Lane 0's element is the last K-split (with ``drain_valid`` low, a close marker)
``drain_valid``  1              in   core_clk    Lane 0 carries a row element
``drain_ready``  1              out  core_clk    The drain advances one beat at this edge
``wb_data``      64             out  core_clk    One beat of a block
``wb_valid``     1              out  core_clk    ``wb_data`` holds a beat
``wb_ready``     1              in   core_clk    The consumer takes the beat
``apb_psel``     1              in   apb_clk     APB3 select
``apb_penable``  1              in   apb_clk     APB3 enable (access phase)
``apb_pwrite``   1              in   apb_clk     APB3 write
``apb_paddr``    12             in   apb_clk     APB3 byte address
``apb_pwdata``   32             in   apb_clk     APB3 write data
``apb_prdata``   32             out  apb_clk     APB3 read data
``apb_pready``   1              out  apb_clk     APB3 ready
``apb_pslverr``  1              out  apb_clk     APB3 error response
``scan_en``      1              in   static      Scan shift enable, 0 in functional operation
``scan_mode``    1              in   static      Test mode, 0 in functional operation
``scan_in``      SCAN_CHAINS    in   per chain   Scan chain inputs
``scan_out``     SCAN_CHAINS    out  per chain   Scan chain outputs
===============  =============  ===  ==========  ====================================================

Drain input
-----------

Beats
~~~~~

We treat the array's drain as a shift register that the slice can stop. A beat is transferred at
every rising edge of ``core_clk`` at which ``drain_ready`` is high, whatever ``drain_valid`` is, and
the array then presents its next beat. While ``drain_ready`` is low, the array must hold every lane
and the metadata unchanged, except during a core reset (see Core reset alone). ``drain_ready``
comes straight from a register, so it never depends on the inputs of the same cycle.

``drain_valid``, ``drain_row``, ``drain_group``, ``drain_first`` and ``drain_last`` describe the
element on lane 0. Lane l carries the element that lane 0 carried l beats earlier. A row therefore
arrives on a diagonal over ``LANES`` beats, and every beat, bubbles included, travels down the
diagonal in the same way. A row is taken in when its element on lane ``LANES`` - 1 is transferred,
and all counts of latency below start from that beat.

The beat kinds are set by two of the metadata bits:

===============  ==============  =====================================
``drain_valid``  ``drain_last``  Beat
===============  ==============  =====================================
1                0               Row, first or middle split
1                1               Row, last split
0                1               Close marker
0                0               Bubble
===============  ==============  =====================================

Bubbles must keep ``drain_last`` low. On a marker or a bubble, ``drain_row``, ``drain_group``,
``drain_first`` and the lane data are ignored, and so is ``drain_group`` on every row that is not a
last split.

Example of the diagonal
~~~~~~~~~~~~~~~~~~~~~~~

Rows A, B and C are sent on beats 0, 1 and 3, with a bubble on beat 2 and bubbles after C. In the
table ``A3`` is row A's element for lane 3, ``-`` is a bubble's lane and ``.`` is the tail of
whatever was sent before beat 0. Row A is taken in at beat 7, B at beat 8 and C at beat 10. If
``drain_ready`` were low in some cycle, that cycle would simply be left out of the table, on both
sides of the port.

====  =============  ======  ======  ======  ======  ======  ======  ======  ======  ==========
Beat  Lane 0 meta    Lane 0  Lane 1  Lane 2  Lane 3  Lane 4  Lane 5  Lane 6  Lane 7  Taken in
====  =============  ======  ======  ======  ======  ======  ======  ======  ======  ==========
0     A, valid       A0      .       .       .       .       .       .       .
1     B, valid       B0      A1      .       .       .       .       .       .
2     bubble         \-      B1      A2      .       .       .       .       .
3     C, valid       C0      \-      B2      A3      .       .       .       .
4     bubble         \-      C1      \-      B3      A4      .       .       .
5     bubble         \-      \-      C2      \-      B4      A5      .       .
6     bubble         \-      \-      \-      C3      \-      B5      A6      .
7     bubble         \-      \-      \-      \-      C4      \-      B6      A7      row A
8     bubble         \-      \-      \-      \-      \-      C5      \-      B7      row B
9     bubble         \-      \-      \-      \-      \-      \-      C6      \-      (bubble)
10    bubble         \-      \-      \-      \-      \-      \-      \-      C7      row C
====  =============  ======  ======  ======  ======  ======  ======  ======  ======  ==========

After a core reset the slice holds no rows, so lane data that belongs to beats sent before the
reset is ignored.

Accumulation
~~~~~~~~~~~~

Each lane has 256 accumulators of 32 bits, one for each value of ``drain_row``. Bit 7 selects one of
two banks and bits 6 to 0 the row within it. The bank is only part of the address, so a switch
between banks has no effect of its own and costs no cycle. For every row beat each lane computes

::

    sum = (drain_first ? 0 : stored) + data      modulo 2^32

and stores ``sum`` back. This is done on every split, the last one included. On the last split the
same ``sum`` also goes to the requantizer. A row with both ``drain_first`` and ``drain_last`` set is
a single-split row. The addition wraps, so a stored ``0x7FFF_FFF0`` plus a partial of ``0x20`` gives
``0x8000_0010``.

Updates to one accumulator are applied in the order of their beats, and each one sees the result of
the one before, however close together they come. This holds for the same row on consecutive beats,
two or three beats apart, or further, and for the interleaved splits of short tiles (for example a
two-row tile sent as A first, B first, A last, B last on four consecutive beats). Nothing about
these cases is visible at the ports apart from the correct sums.

The accumulators are undefined at power-up and are never cleared, so the first split of every row
must be marked with ``drain_first``. Their contents survive both resets, with the exception stated
under Core reset alone.

Requantization
--------------

A last-split row is requantized lane by lane with the parameters of its column group
(``drain_group``). With ``acc`` the lane's new INT32 sum and ``bias``, ``scale``, ``shift`` and
``zero_point`` the lane's fields from the parameter words, the INT8 result ``y`` is

::

    t = acc + bias                            33-bit signed, exact
    p = t * scale                             49-bit signed, exact (scale is unsigned)
    q = p                                     when shift = 0
    q = floor(p / 2^shift) + round            when shift > 0
    y = min(max(q + zero_point, -128), 127)         when relu = 0
    y = min(max(q + zero_point, zero_point), 127)   when relu = 1

where ``round`` is 1 if the remainder ``p - floor(p / 2^shift) * 2^shift`` is greater than
``2^(shift - 1)``, or equal to it while ``floor(p / 2^shift)`` is odd, and 0 otherwise. This is
round to nearest with ties to even, applied to the exact product. ``y`` is written as a two's
complement byte.

========================  ======  =====  =====  ====  ===========  ===========  ==========  ====
acc                       bias    scale  shift  zp    t            p / 2^shift  q           y
========================  ======  =====  =====  ====  ===========  ===========  ==========  ====
1000                      -300    5      6      -3    700          54.6875      55          52
37                        3       1      4      0     40           2.5          2           2
20                        4       1      4      0     24           1.5          2           2
-50                       -6      1      4      10    -56          -3.5         -4          6
100                       0       1      0      -128  100          100          100         -28
2147483647                1       65535  31     0     2147483648   65535        65535       127
-2147483648               -2^31   1      0      0     -2^32        -2^32        -2^32       -128
========================  ======  =====  =====  ====  ===========  ===========  ==========  ====

The second to fourth lines are ties. 2.5 rounds down to the even 2, 1.5 rounds up to 2, and -3.5
rounds to -4. The last two lines saturate, and they show that the bias is added without wrapping.

ReLU
~~~~

New in release 1.1. Each channel (lane and column group) has a ``relu`` bit in its field word. When
it is set, a negative ``q`` gives the zero point, which is the INT8 code of the real value zero, so
the requantizer also applies the rectifier of a fused ReLU. The formula with ``relu`` = 1 is the same
as ``y = min(max(max(q, 0) + zero_point, -128), 127)``, and since ``zero_point`` is at least -128 the
lower bound never acts. The bit acts on ``q``, after rounding, so a product that rounds to zero is
not negative. With ``relu`` clear, ``y`` is exactly as in release 1.0.

The examples below have ``relu`` = 1. The column ``y (relu = 0)`` gives release 1.0's result for the
same fields.

======================  ======  =====  =====  ====  ======  ==========  ===============  ============
acc                     bias    scale  shift  zp    t       q           y (relu = 0)     y (relu = 1)
======================  ======  =====  =====  ====  ======  ==========  ===============  ============
-50                     -6      1      4      10    -56     -4          6                10
0                       0       1      0      10    0       0           10               10
1000                    -300    5      6      -3    700     55          52               52
-8                      0       1      4      5     -8      0           5                5
-5                      0       1      0      -128  -5      -5          -128             -128
0                       0       1      0      -128  0       0           -128             -128
100                     0       1      0      -128  100     100         -28              -28
-3                      0       1      0      127   -3      -3          124              127
0                       0       1      0      127   0       0           127              127
5                       0       1      0      127   5       5           127              127
-2147483648             -2^31   1      0      0     -2^32   -2^32       -128             0
======================  ======  =====  =====  ====  ======  ==========  ===============  ============

In the fourth line ``p / 2^shift`` is -0.5, a tie that rounds to the even 0, so ``q`` is not negative
and ``relu`` changes nothing. With ``zero_point`` = -128 the bit never changes the result, and with
``zero_point`` = 127 every negative ``q`` gives 127. The last line is the most negative ``q``.

Parameter words
~~~~~~~~~~~~~~~

The parameter memory holds 64 words of 256 bits, two for each of the 32 column groups. Lane l's
field sits in bits 32l+31 to 32l of each word, which is also APB sub-word l.

=========  ===========  ==========  ============================================================
Word       Field bits   Type        Meaning
=========  ===========  ==========  ============================================================
2g         31 to 0      signed      ``bias`` of group g
2g + 1     15 to 0      unsigned    ``scale`` of group g
2g + 1     20 to 16     unsigned    ``shift`` of group g, 0 to 31
2g + 1     28 to 21     signed      ``zero_point`` of group g
2g + 1     29           flag        ``relu`` of group g, new in release 1.1 (stored and ignored
                                    in release 1.0)
2g + 1     31 to 30                 stored and ignored
=========  ===========  ==========  ============================================================

At ``LANES`` = 4, bits 255 to 128 of both words are stored and ignored. The memory is undefined at
power-up and is kept across both resets, so the words of every group must be written before the
first last-split row of that group is sent.

Parameter fetch
~~~~~~~~~~~~~~~

A last-split row needs a fetch when its column group differs from the group fetched last, or when
no group is held. No group is held after a core reset or after any APB write to the parameter
memory. The row's two words are then read from the memory as the row is taken in, on two
consecutive cycles. Rows that are not last splits never fetch. APB reads and writes of the memory
share its single port with these fetches.

An APB write to the memory changes only rows taken in after the word is written. Rows taken in
before the setup phase of the write use the old words, even if they are still in the pipeline, and
this holds whether the written group is the one held or one whose fetch is still under way. Rows
taken in after the write has completed (``apb_pready`` high) use the new words. Rows taken in
between may get either. No APB access comes between the two reads of a fetch, so a single write
never leaves a row with a mix of old and new fields. A group whose bias and scale words are changed
by two writes can, however, be used between them with the new bias and the old scale, so software
must keep that group's rows out of the drain while it rewrites both words.

Writeback output
----------------

Handshake
~~~~~~~~~

The writeback port is a plain valid and ready port. A beat is transferred at a rising edge of
``core_clk`` at which both ``wb_valid`` and ``wb_ready`` are high. Once ``wb_valid`` is high it stays
high, and ``wb_data`` stays unchanged, until the beat is transferred or a core reset drops it. The consumer may raise or drop
``wb_ready`` in any cycle, whether ``wb_valid`` is high or not. While ``wb_ready`` stays high, the
beats of a block come on consecutive cycles. If ``wb_ready`` was high in every cycle in which a block
had a beat on ``wb_data``, the next block follows that block's last beat with no idle cycle, provided
that the next block's closing row or marker was taken in at least 13 cycles before that last beat is
transferred. That is, with the closing row or marker taken in at the edge that ends cycle n and the
last beat transferred at the edge that ends cycle m, n is at most m - 13. The 13 cycles are the
latency of 14 cycles from port to port (see Latency) less one.

Blocks and byte order
~~~~~~~~~~~~~~~~~~~~~

Last-split rows are collected into blocks of eight row slots, in the order in which they are taken
in. Rows that are not last splits produce no output. A block is closed by its eighth row or by a
close marker, and it then leaves as ``LANES`` beats. Beat k carries lane k's bytes of the block's
eight rows, with the first row of the block in bits 7 to 0 and row slot i in bits 8i+7 to 8i.
Slots that a marker left empty read as zero bytes. Blocks leave in the order in which they were
closed, and the beats of a block leave in order, beat 0 first.

Take a block whose rows r = 0 to 7 give ``y = 0x10 * k + r`` in lane k. Its beats are

===============  ======================
Beat             ``wb_data``
===============  ======================
0                ``0x0706_0504_0302_0100``
1                ``0x1716_1514_1312_1110``
2                ``0x2726_2524_2322_2120``
7                ``0x7776_7574_7372_7170``
===============  ======================

If a marker closes the block after its first three rows, beat 2 is ``0x0000_0000_0022_2120``, and
there are still eight beats.

Close marker
~~~~~~~~~~~~

A block is filled in arrival order whatever tile its rows belong to, so consecutive short tiles
share blocks. A tile of three rows followed by a tile of five fills exactly one block, and no marker
is needed between them. A block that is only partly filled leaves only when a marker follows its
rows, so the producer must send a marker before the drain goes idle, or the rows wait for
later ones.

The marker travels down the diagonal and through the pipeline like a row, in order with the rows
around it. It closes the open block behind every row sent before it, even if some of those rows are
still waiting in the array behind a low ``drain_ready``. A marker that finds the
open block empty, for example right after a block's eighth row, has no effect. Closing a block with
n rows uses the 8 - n empty slots as well, so a closed block always takes eight slots of output
storage and eight credits (see Throughput).

Throughput
----------

The slice takes in one row per cycle, sustained, with ``wb_ready`` high and column groups that last
two rows or more. This includes a stream in which every row is a last split, and the back-to-back
splits of two-row tiles. ``drain_ready`` drops only in the cases in this table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cause
     - Effect on ``drain_ready``
   * - Two last-split rows in consecutive beats both need a group fetch
     - Low for one cycle, so the second row is taken in one cycle later. Single-split one-row
       tiles that change group on every row run at one row every two cycles.
   * - APB access to the parameter memory
     - The access waits for a cycle in which no fetch uses the memory. After eight cycles of
       waiting it gets one cycle of ``drain_ready`` low instead, at most one per access.
   * - Credit pool empty
     - Low until a block's credits return.
   * - Core reset
     - Low during the reset (see Core reset alone).

Credits count the output storage of 32 row slots, four blocks of eight. Each last-split row takes a
credit as it is taken in, and a marker takes the missing credits of the block it closes. A block's
eight credits return when its last beat leaves the block storage, which is a few cycles before that
beat is transferred. ``drain_ready`` is low in any cycle for which the pool is empty, whatever the
next beat would carry. With ``wb_ready`` high and every block closed by its eighth row, the credits
return in time and never stop the drain. With ``wb_ready`` low, the slice takes in last-split rows
until all 32 slots are in use, a closed partial block counting as eight, and then ``drain_ready``
stays low until the consumer takes beats again. When the stall is for credits alone,
``drain_ready`` is high again no later than the second cycle after the cycle in which the last beat
of the oldest waiting block is transferred.

At ``LANES`` = 4 the oldest block can leave the block storage whole before its first beat is
transferred. So with ``wb_ready`` low the slice takes in up to 40 row slots (five blocks), and after
a stall for credits alone ``drain_ready`` is high again no later than the third cycle after the
cycle in which the last beat of the oldest waiting block is transferred.

Over a long run last-split rows can be taken in no faster than the consumer takes beats, because a
block is eight rows and ``LANES`` beats, and a partial block costs as much as a full one. Blocks
that close more often than once every ``LANES`` cycles, for example when markers close blocks of one
row, therefore empty the pool and stop the drain even with ``wb_ready`` high.

STATUS and BLOCKS reads and APB writes of the staging register never stop the drain, and a close
marker stops it only through the credits that it takes.

Latency
-------

We count latency on a block closed by its eighth row, with ``wb_ready`` high, no ``drain_ready``
stall from that row's first beat on, and no earlier block still waiting to leave. If lane
``LANES`` - 1 of the closing row is transferred at the edge that ends cycle n, beat 0 of the block is
on ``wb_data`` with ``wb_valid`` high in cycle n + 14. The 14 cycles are made up as

::

    14 = 1 + 9 + F

where 1 is the drain input register, 9 the pipeline from the aligned row (stage S0) to the
transposer input register (stage S9), and F = 4 the fixed stages from the transposer input register
to ``wb_data``. The bench figure ``latency_cycles`` is the measured port-to-port delay less 1 + F,
which gives 9. A block closed by a marker leaves on the same schedule, with the marker in place
of the closing row.

APB registers
-------------

The APB port is APB3 with 32-bit data and 12-bit byte addresses, and there is no byte strobe. Every
register is a whole word, so an address whose two low bits are not zero gets the error response.

Register map
~~~~~~~~~~~~

=======================  ========  ======  ==============  ===================================================
Address                  Name      Access  Reset value     Contents
=======================  ========  ======  ==============  ===================================================
0x000                    ID        RO      0x4452_5102     Constant. The low byte is the revision of the register
                                                           interface: 0x02 in release 1.4 (new), 0x01 before
0x004                    STATUS    RO      0x0000_2003     See below. The reset value is that of a quiet slice.
0x008                    BLOCKS    RO      0x0000_0000     Blocks fully transferred on the writeback port, wrapping at 2^32
0x800 + 32w + 4j         PARAM     RW      (see text)      Sub-word j (bits 32j+31 to 32j) of parameter word w, w = 0 to 63, j = 0 to 7
all other addresses                        error
=======================  ========  ======  ==============  ===================================================

STATUS fields:

=====  =============  =============================================================================
Bits   Name           Meaning
=====  =============  =============================================================================
0      idle           No row or marker in the deskew or pipeline, no row held in the output storage and ``wb_valid`` low
1      ready          The value of ``drain_ready``
2      clipped        New in release 1.4. A lane's output value on a last-split row was saturated
                      since the last STATUS read (see "Clip flag")
13:8   credits        Free credits, 0 to 32
=====  =============  =============================================================================

The other bits of STATUS read as zero. BLOCKS counts a block when its last beat is transferred, and a
block closed by a marker counts like a full one. STATUS and BLOCKS are sampled in the core domain
while the access is in progress, so they are exact only when the drain is quiet. A read samples
the whole register in one ``core_clk`` cycle. STATUS reads 0x0000_2003 on a quiet slice after
reset, in release 1.4 too.

Clip flag
~~~~~~~~~

New in release 1.4. ``clipped`` tells a calibration loop that tunes the per-channel scale that
requantization saturated. A lane's output value on a last-split row clips when ``q + zero_point``,
after the relu rule, lies outside -128 to 127, that is when the clamp to -128 or 127 changed it:

::

    clip = (q + zero_point > 127 or q + zero_point < -128)   when relu = 0, or relu = 1 and q >= 0
    clip = 0                                                 when relu = 1 and q < 0

A value of exactly 127 or -128 does not clip. A row that relu sends to the zero point does not clip
in that lane, and first and middle splits never clip, since they give no output value. Markers do
not clip. Each clip sets ``clipped``, and the bit stays set until one of these clears it:

- A STATUS read, after the read has sampled the bit in the core domain. A clip that comes after the
  sample sets the bit again for the next read.
- A core reset. An APB reset does not clear the bit.

A last-split row leaves stage S8 at the edge that ends cycle n + 9 when lane ``LANES`` - 1 of the row
is transferred at the edge that ends cycle n (see "Latency"), and the bit is set two cycles later. A
row clips at the edge at which it leaves S8. The cycle in which a STATUS read samples the bit cannot
be seen at the ports, so the bit is specified by this rule, which a bench can check:

- Every clip is returned by the STATUS read that is in progress when its row leaves S8, or by the
  next STATUS read. A read is issued in its setup phase (``apb_psel`` high and ``apb_penable`` low)
  and is in progress from then to the cycle in which ``apb_pready`` completes it.
- A STATUS read returns the bit set only if some row clipped after the previous STATUS read was
  issued. For the first STATUS read after a core reset, the row must have clipped after the reset
  took effect. A read that an APB reset cuts short is not the previous read in this rule.

The rule allows a clip during a read to be returned by that read and by the next one too.

A STATUS read that an APB reset cuts short can lose a pending clip: the core domain may have sampled
and cleared the bit while the access is dropped, so the next read returns the bit clear. Software
that must see every clip does not reset the APB domain while a STATUS read is in progress.

Parameter access and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parameter word is 256 bits wide, so writes go through a staging register of seven 32-bit
sub-words. A write with j = 0 to 6 stores ``apb_pwdata`` in staging sub-word j and has no other
effect. Note that the staging register is shared, so the word index w of such a write is ignored. A
write with j = 7 writes the whole word w to the memory, with sub-words 0 to 6 taken from staging and
sub-word 7 from ``apb_pwdata``. Staging keeps its contents after that write, so words that share
sub-words need only the ones that change. The staging register resets to zero with ``apb_rst_n`` and
cannot be read. A read with any j reads word w from the memory and returns its sub-word j.

Responses
~~~~~~~~~

``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high in the
access phase, and ``apb_prdata`` only on reads. An error response returns ``apb_prdata`` = 0 and has
no effect.

===========================================================  ===========  ===========  ==============
Access                                                       Wait states  pslverr      Effect
===========================================================  ===========  ===========  ==============
ID read, PARAM write with j = 0 to 6                         none         0            as described
STATUS or BLOCKS read, PARAM read, PARAM write with j = 7    1 to 16      0            as described
The same while the core domain is in reset                   1 to 16      1            none
Write to ID, STATUS or BLOCKS                                none         1            none
Read or write of any other address                           none         1            none
===========================================================  ===========  ===========  ==============

The second and third lines cross to the core domain through a handshake, and ``apb_pready`` stays
low until it completes. The bound of 16 ``apb_clk`` cycles holds for any drain traffic, and an
access never waits on a core held in reset. ID reads and staging writes work while the core domain
is in reset.

Resets and clocks
-----------------

Both reset pins are asynchronous and active low, and each is synchronized into its own domain by two
flops. Both clocks must run while either reset is asserted. ``core_rst_n`` must be low for at least
two ``core_clk`` cycles and ``apb_rst_n`` for at least two ``apb_clk`` cycles. The ``core_clk``
period must be at most a quarter of the ``apb_clk`` period. At power-up both resets must be held
low together for at least four ``apb_clk`` cycles, because the core-side half of the APB handshake
takes its reset from the APB domain and must have been reset before the core domain starts. The two
resets can then be released in either order. After power-up the two resets can overlap or follow each
other closely, and each then has the effect that it has alone. ``apb_clk`` can stop while no APB
access is in progress and neither reset is asserted.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset takes effect at most three ``core_clk`` edges after ``core_rst_n`` falls, and from then
until it ends:

- ``drain_ready`` and ``wb_valid`` are low, and ``wb_ready`` and the drain inputs are ignored, so
  the array need not hold its beat.
- Every row and marker in the deskew and pipeline is dropped, including rows whose first lanes were
  transferred before the reset and whose later lanes come after it.
- Every block in the output storage is dropped, full or partial, and so is a block of which some
  beats have been transferred. The writeback consumer must therefore be reset with ``core_rst_n``.
- The credits return to 32, BLOCKS clears to zero and the held column group is forgotten, so the
  first last-split row after the reset fetches its group.
- The accumulator and parameter memories keep their contents. Updates whose last lane is transferred
  in the eight cycles before ``core_rst_n`` falls, or later, may or may not have been stored, so
  every tile must restart with a first split after a core reset. Other sums are kept.
- Core-domain APB accesses end with ``apb_pslverr`` and no effect. The APB domain runs on.

When ``core_rst_n`` rises, ``drain_ready`` rises within four ``core_clk`` cycles (two synchronizer
stages and the ready register), and a beat in the first cycle in which it is high is taken
normally. ``wb_valid`` stays low until the first block after the reset is complete.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the staging register and the rest of the APB domain to their reset values,
and the drain, the writeback and the parameter memory run on. An access in progress is dropped with
no response, and the APB master is expected to be reset with it. A parameter write that was in
progress either is carried out with the whole word as it was staged before the reset, or has no
effect. The word never holds a mix. The reset takes effect at most two ``apb_clk`` edges after
``apb_rst_n`` falls. From then until two ``apb_clk`` edges after ``apb_rst_n`` rises, no access
completes, so ``apb_pready`` is low in every access phase. Outside access phases its value has no
meaning, as in any APB3 slave. An access that starts in the first cycle after the reset waits with
``apb_pready`` low until the domain has left reset, and then completes normally, with at most
three wait states more than the Responses table gives.

Scan and test ports
-------------------

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0, ``scan_in`` is not read
and ``scan_out`` has no meaning. In the RTL ``scan_out`` is driven low. The chains are stitched in
the layout, where each chain stays within one clock domain, and each ``scan_out`` then follows the
last flop of its chain in functional operation as well. In shift mode both clocks run at 10 ns, ``scan_en`` and ``scan_mode``
are 1, and ``scan_mode`` takes both reset pins straight to the flops. Chain lengths are given by the
stitching step.

Where requests meet
-------------------

Requests that can meet on one address or resource, with the outcome of each. Where the outcome says
"either", the order is free and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Same accumulator row on consecutive beats
     - Exact. Each update sees the one before.
   * - Same row two, three or more beats apart
     - Exact.
   * - Bank switch
     - No stall and no interaction, because the two banks are separate addresses.
   * - First and last splits of a two-row tile, back to back
     - Exact, at one row per cycle.
   * - Group fetch against an APB parameter access
     - The fetch goes first. The APB access waits, and the stall in the Throughput table bounds the wait.
   * - APB write to the held or pending group
     - Rows taken in before the write use the old words and later rows the new ones. Rows taken in while the access is in progress get either.
   * - Marker while a block fills
     - The block closes behind the rows sent before the marker, with its other slots zero.
   * - Marker while the block's last rows are held back by ``drain_ready``
     - The same. The marker is in band, so it waits behind them.
   * - Marker on an empty open block
     - No effect.
   * - Consecutive short tiles
     - They share blocks in arrival order.
   * - ``wb_ready`` low for a long stretch
     - Beats wait in order and none is lost. The drain stops when the credits run out and resumes as blocks leave.
   * - Credit pool empty
     - ``drain_ready`` is low. No beat is lost, because the array holds its data.
   * - Core reset in mid-traffic
     - As under Core reset alone.
   * - APB reset in mid-traffic
     - As under APB reset alone. The drain is not disturbed.
   * - APB access near the start of a core reset
     - Either performed, or ended with ``apb_pslverr`` and no effect. A parameter write answered with the error may still have been carried out, with its whole word. An access is never carried out twice.
   * - APB access near the end of a core reset
     - Performed if its setup phase starts one ``apb_clk`` cycle or more after ``core_rst_n`` rises, and either way if it starts earlier.
   * - First drain beat after a core reset
     - Taken in normally in the first cycle in which ``drain_ready`` is high.
   * - First APB access after an APB reset
     - As under APB reset alone.
