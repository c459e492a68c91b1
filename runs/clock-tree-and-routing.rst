Clock tree and routing
======================

The layout stages after placement were first run end to end on 20 December, on the synthesized
netlist of 42,015 cells. Two faults stood in the way of a clean route, and each was traced to its
cause before a fix went in.

Router markers at the accumulator pins
--------------------------------------

A trial detailed route left 1,559 markers, 97% of them on M4 at the pin edges of the accumulator
macros. The macro's M4 pins are 24 nm long, and its own supply rails start 24 nm further in. A via
that lands on a pin from an M5 track spreads its M4 enclosure of about 23 nm into that gap. The
number of markers at each macro edge followed where the M5 track fell inside the pin, which
confirmed the cause. The floorplan now moves each pair east by less than one track pitch until no
M5 track crosses a pin, which took the same placement from 1,597 to 52 markers. The rest were wires
that reached into the strip between the pins and the macro's M4 obstruction. An M4 blockage over
that strip made 2,197 markers and was dropped, and an M5 blockage over it left none.

Global route overflow in band 0
-------------------------------

Global routing kept one track of overflow whose place moved between runs. Neither extending the
macro blockages, nor a reserve of zero on M4 to M7, nor cuts over the macros removed it (1 to 293
edges). The cause was the parameter word register at the parameter macro's output: its 256 flops
were spread between x = 70 and 140 um, so the macro's read data ran under and over band 0's macro
pair. A placement region in the rows above the parameter macro holds them now. Overflow went to 0
in both passes, the tightest gcell from 122% to 119%, and the share of the die above 100% from
6.1% to 1.9%. A region in the channel east of the macro gave 9 overflowing edges and was not taken.
Placement seeds 2 and 3 also routed with no overflow and no markers.

Result
------

===========================  ======  ============  ===============  =====  =========
Figure                       Tree    Global route  Detailed route   ECO    Sign-off
===========================  ======  ============  ===============  =====  =========
Setup WNS at SS (ps)         +15.0   +46.2         +49.7            +49.7  +54.1
Hold at SS (ps)              +20.3   +27.7         +26.2            +30.8  +31.0
Hold at FF (ps)              +10.0   +10.0         +8.1             +10.3  +10.0
===========================  ======  ============  ===============  =====  =========

TNS was 0 at every stage, overflow 0 and router markers 0, also after the ECO, which added 447
hold buffers and rerouted 1,205 nets. The layout has 53,982 cells in 12,108 um2 (63%), of which
6,374 are hold buffers, 388 clock buffers and 10,113 scan flops, and no SLVT cell. The ``core_clk``
tree has 284 to 302 ps of latency with 18 ps of skew, and ``apb_clk`` 87 to 89 ps. The 273 drain
input registers on the north edge average 260 ps of insertion at SS and 156 ps at FF, and the
farthest is 6.5 ps from the mean at both corners. The stages from the floorplan to the views took
about 3 minutes on eight threads. The sign-off column is from the record *First full sign-off*.

Open points
-----------

Hold buffers are 12% of the cells, and about 5,300 sit on scan shift paths, where chains stitched
by location join flops of different clock leaves. Allowing the kit's hold delay cells halved the
buffers after the tree (4,826 to 2,595) but overflowed global routing by one or two tracks at band
2's pin edges, so it was not taken. A scan order that follows the clock tree's leaves was not tried.
The ECO stage pads near-critical hold paths even when none fails.
