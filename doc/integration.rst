DRQ slice integration notes
===========================

The DRQ slice is delivered as one flat hard macro, ``drq``, for the GEMM core's floorplan. Four of
them sit under each 32 x 32 array, one per eight columns, between the array on the north and the
writeback staging buffer on the south. These notes list what the integrator needs beyond the
ports and protocols of the DRQ slice interface.

Views
-----

``make views`` builds every hand-off view from the routed database into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``drq.gds``
     - Layout, merged with the standard cells. The nine SRAM macros are empty cells of the same
       names, to be replaced by the memory supplier's layouts at the chip level.
   * - ``drq.lef``
     - Abstract with the signal pins, obstructions on M1 to M8 and the M9 supply straps as pins
   * - ``drq_slow.lib``, ``drq_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and at FF, each written in a session of its own
   * - ``drq.v``
     - Netlist without fill cells
   * - ``drq_slow.spef``, ``drq_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``drq.sdc``, ``drq_shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``drq_north_pins.txt``
     - Order of the north pins from west to east

The SRAM figures of the timing models rest on the kit's abstract macro views, which have a single
typical corner, so they are estimates until the real memories are characterized.

Placement and pins
------------------

The block is a 5:1 strip of 323.136 x 64.800 um (20,939 um2), the outline frozen at the RTL freeze (see the DRQ slice plan, section Outline). Its
north edge faces the array, and lane l's 32 data pins sit in the l-th of eight equal parts of that
edge in the array's column order, so the array's column wires run straight down. The drain control
pins and ``drain_ready`` sit at the middle of the north edge, the writeback pins at the middle of
the south edge, and APB, clocks, resets and scan on the west edge. Pins are on M5 (north and south)
and on M4 and M6 (west).

Signals use M1 to M7 inside the block. M8 and M9 carry its power mesh, and its supply pins
(``VDD``, ``VSS``) are the M9 straps, which the chip's grid must reach from above over the whole
strip. Each accumulator macro draws about 2.0 mW and the parameter macro 0.4 mW.

Clocks and resets
-----------------

``core_clk`` (937.5 ps) and ``apb_clk`` (10 ns) are asynchronous to each other and both enter on the
west edge. The ``core_clk`` period must be at most a quarter of the ``apb_clk`` period. The 273 drain
input registers along the north edge see the clock within 6.6 ps of their mean arrival at both
corners (260 ps at SS and 156 ps at FF in the routed block), and the timing models carry that
latency in their port arcs.

Both resets are asynchronous at the pins and active low. At power-up both must be held low together
for at least four ``apb_clk`` cycles, with both clocks running. After that each can be asserted
alone, ``core_rst_n`` for at least two ``core_clk`` cycles and ``apb_rst_n`` for at least two
``apb_clk`` cycles. A core reset drops every partial block, so the writeback consumer must be reset
with ``core_rst_n``. The APB master should be reset with ``apb_rst_n``.

Producer duties
---------------

The array must send a close marker (a beat with ``drain_valid`` low and ``drain_last`` high) after
the last rows of a run of tiles, before the drain goes idle, or those rows wait for later ones. The
parameter words of a column group must be written over APB before the first last-split row of that
group, and every tile must restart with a first split after a core reset.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In test, ``scan_mode`` high takes both
reset pins straight to the flops past their synchronizers. The block has nine scan chains: chains 0
to 7 shift on ``core_clk`` and chain 8 on ``apb_clk``. In shift mode both clocks run at 10 ns. The
scan flops of ASAP7 have an inverting output, so a chain may invert its data, and the test program
must use the chain order and polarity that the scan shift check traces from the routed layout.
