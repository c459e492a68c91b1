Release 1.3: one layout with spare cells
========================================

Release 1.3 is release 1.1's function laid out anew from release 1.1's synthesis at 937.5 ps, with
48 spare-cell groups, in release 1.0's outline and with its pins (plan, section One layout with
spare cells). These runs took it from the first spares stage to the layout of its release run. A
layout run from the floorplan to the views takes about five minutes on 8 threads, and the
development sign-off about 28 minutes.

Runs
----

==========  ===============================================================  ==================================================
Run         What failed or was judged                                        Fix
==========  ===============================================================  ==================================================
1           Detailed placement stopped (DPL-0033): 958 fixed cells, taps     The partial blockages steer global placement only,
            and spare cells, lay under the partial blockages around the      and the global placement stage removes them
            groups, which the detailed placer reads as hard.                 after it.
1           At global route: no overflow, +28.2 ps setup at SS, +7.5 ps      Judged good. Hold repair may leave D and SI on
            hold at FF, worst group demand 89.7% (g07, M3). Two spare        two buffered copies of one link; the spare check
            flops had D and SI on separate nets behind hold buffers.         accepts that and lists them.
2           The parameter macro's four points moved only up into the rows    Back to run 1's rule: the nearest free place,
            above it. The first global route then left one gcell edge on     6 um from other groups. Three of the four land
            M6 one track over at lane pair 2's bank 0 pins (192.7, 13.7      in the channel east of the macro.
            um).
3           Hold margins raised to 12 ps for K7. At global route: no         Kept. The flow's final report read +32.6 ps setup
            overflow, +25.4 ps setup, +12.0 ps hold at FF, worst loop        at SS and +14.2 ps hold at FF.
            group +28.5 ps (lane 6), worst group demand 90.6%.
3           Trial sign-off with the spare gates listed under ``[[allow]]``   The configuration lists none. The sign-off's
            as constant outputs: structure failed on eight names that        structure check takes tied-off cells for spares.
            match no finding. Without the list it passes.
4           The review's R2, R3 and R4: channel groups with one flop of      All own checks and their bad inputs pass. The
            each clock, the groups off band 0's pins on lanes 0 and 1, no    equivalence checker proves the final netlist
            spare behind a synchronizer's first stage. Final report +31.6    equal to the RTL. Sign-off: 29 checks pass, and
            ps setup, +12.4 ps hold at FF.                                   ``record`` fails for want of a row.
4           View read-back at SS: the model read 15.68 ps more hold than     Release 1.3's hold repair leaves input port buffers
            the block at ``drain_data[15]``, beyond the check's 15 ps        as buffers and adds delay cells behind them.
            bound. Its port buffer had become an HB2xp67, whose 118 ps
            edge drives two loads; 245 of the 331 input port buffers had
            become delay cells.
5           The layout of the release run: view read-back at most 13.38 ps   Release candidate.
            worse than the block at SS and 8.42 ps at FF, final report
            +32.6 ps setup at SS and +12.5 ps hold at FF.
==========  ===============================================================  ==================================================

Releases 1.0, 1.1 and 1.2, built again after the changes to stitching, global placement and hold
repair, gave final DEFs equal by sha256 to those of release 1.2's release run.

Spare groups
------------

The spares stage put 48 groups of 16 cells, 2.172 um2 each and 104.3 um2 in all, in boxes of 2.268 x
1.080 um. Of the grid points, 16 moved to 12.5 um from the accumulator pins (two of them held at 11.5
um by the parameter macro's halo), and the four on the parameter macro went to the nearest free place:
g00, g03 and g04 east into the channel, g01 north above the macro. Utilization with the groups, at
the spares stage: 53.56% (release 1.1's netlist alone 53.02%).

The spare check of run 5's final layout gives 96 spare flops: 3 on ``apb_clk`` (chain 8), 37 on the
ungated ``core_clk``, 28 on accumulate gates and 28 on requantize gates, 3 to 16 in each core chain (15, 12, 14, 14, 15,
4, 3 and 16 in chains 0 to 7; this record gave 6 to 17 until release 1.4's work read the table again).
Three have D and SI on two hold-buffered copies of their link. No point of the standard-cell area is
more than 17.78 um from a complete group (at (61.53, 38.20) um, g11).

Global route demand at each group, the worst layer's share of its capacity over the group's box
grown by 2.16 um, run 5 (``reports/spare_congestion.rpt``):

.. code-block:: text

   group   worst layer    group   worst layer    group   worst layer    group   worst layer
   g00     53.1% M7       g12     54.3% M2       g24     54.0% M2       g36     54.7% M2
   g01     44.9% M2       g13     56.7% M6       g25     57.6% M2       g37     54.2% M2
   g02     35.2% M2       g14     56.6% M6       g26     50.5% M2       g38     55.1% M2
   g03     88.3% M3       g15     50.9% M2       g27     50.4% M2       g39     54.2% M2
   g04     87.9% M7       g16     50.7% M2       g28     57.3% M2       g40     56.4% M6
   g05     70.2% M2       g17     57.0% M2       g29     55.8% M2       g41     56.6% M2
   g06     79.6% M3       g18     53.9% M2       g30     55.7% M2       g42     55.8% M2
   g07     91.9% M7       g19     58.7% M2       g31     55.9% M2       g43     51.8% M2
   g08     65.1% M6       g20     52.1% M2       g32     57.0% M2       g44     56.3% M2
   g09     51.1% M2       g21     53.9% M2       g33     50.1% M2       g45     49.3% M2
   g10     52.7% M2       g22     58.1% M2       g34     55.3% M6       g46     53.0% M2
   g11     59.2% M2       g23     50.1% M2       g35     53.4% M2       g47     51.2% M2

The four groups in the
channel between the parameter macro and band 0's pair carry the macro's pin wiring and the APB
logic, 80 to 92%; every other group stays at 70% or less. Runs 1, 3 and 4 gave 89.7%, 90.6% and
91.5% at the worst group, always in the channel. The router's tightest area stays at lane pair 2's
pins, at 119 to 120% of what detailed routing can fill, as in releases 1.0 to 1.2.

Figures
-------

=================================  ======================  ======================  ======================
Figure (SS unless named)           Release 1.1             Run 4                   Run 5
=================================  ======================  ======================  ======================
Setup WNS ``func`` (flow)          +56.8 ps (sign-off)     +31.6 ps                +32.6 ps
Setup WNS (sign-off)               +56.8 ps                +38.7 ps                see the release run
Hold WNS at FF (flow)              +9.2 ps (sign-off)      +12.4 ps                +12.5 ps
Hold WNS (sign-off)                +9.2 ps                 +12.3 ps                see the release run
Worst loop group (flow)            +54.0 ps (lane 6)       +42.3 ps (lane 3)       +32.6 ps (lane 3)
Hold cells (flow report)           1,728 (release 1.0)     2,250                   2,568
Power (sign-off)                   90.47 mW                90.85 mW                see the release run
Worst group demand                 no groups               91.5% (g07)             91.9% (g07)
View read-back, worst gap          14.2 ps worse (SS)      15.68 ps worse (SS)     13.38 ps worse (SS)
=================================  ======================  ======================  ======================

The raised hold margin costs about 800 hold cells over release 1.1 (counted by the pins they delay)
and buys 3 ps of FF hold at sign-off. Keeping the port buffers as buffers moved about 300 more delay
cells behind them.

Not run here: the release run of release 1.3 and its ``--release`` run, which have a record of their
own. No practice metal fix was made on the layout.
