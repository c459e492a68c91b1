Release 1.2: the 1.2 GHz speed grade
=====================================

Release 1.2 is release 1.1's function laid out anew with ``core_clk`` at 833.3 ps, in release 1.0's
outline and with its pins (plan, section Speed grade at 1.2 GHz). These runs took the grade from
``make grade`` to its first whole sign-off. Each layout run, from synthesis to the views, takes
about five minutes on 8 threads.

Starting point
--------------

Release 1.1's routed layout, timed at SS with the flow's own extracted parasitics and the new period,
fails at 383 endpoints:

.. code-block:: text

   worst slack max -54.14
   loop_lane0 -40.1   loop_lane1 -26.6   loop_lane2 -42.1   loop_lane3 -10.4
   loop_lane4 -36.3   loop_lane5 -34.7   loop_lane6 -50.4   loop_lane7 -36.3
   port drain_in 219.4   port drain_ready 227.1   port wb_out 131.0   port wb_ready -13.8
   272 product halves at S5, 36 loop sums at S3, 29 biased sums at S4, 28 products at S6,
   8 shifted values at S7, 8 BLOCKS counter bits, skid valid, one transposer byte

The worst loop path runs from lane 6's forward select through a 30-load inverter, the first-split
gate and the 32-bit carry chain, all LVT. The ``wb_ready`` path runs from the pin through six cells
and a 33-load buffer to the BLOCKS counter, 283 ps inside the block, into a register clocked 42 ps
before the mean arrival of the port registers.

Levers
------

Synthesis at 833.3 ps (lever 1) gave 43,137 cells and 10,161 registers, 6,449 um2 of cells by the
synthesis report (release 1.1: 41,980 cells, 6,337 um2). At the floorplan the cells take 6,533 um2,
so the utilization is 53.61%, inside the window of 52 to 54%. Synthesis estimated the clock missed by
5 ps before any repair.

SLVT cells (lever 2) are free only to the layout's timing repair. To judge them, a trial ran the
same netlist with LVT cells alone to global route:

==========================  ===========================  ===========================
At global route, SS         LVT only (trial)             SLVT free to the repair
==========================  ===========================  ===========================
Setup WNS, ``func``         +15.4 ps                     +21.3 ps
Hold WNS at FF              +7.9 ps                      +8.3 ps
Worst loop group            +24.2 ps (lane 0)            +21.3 ps (lane 2)
Cell area with macros       11,942 um2 (62%)             11,603 um2 (60%)
Overflow                    none                         none
==========================  ===========================  ===========================

Congestion was judged at global route in every run from the router's tightest area and the layout
picture. In run 3 the tightest gcells lie at lane pair 2's bank 1 pins, (206.3, 14.8) to (208.6,
17.1) um, at 119% of what detailed routing can fill, with 2.8% of the die above 100%; release 1.0
had 118% and 2.1% at the same pair's bank 0 pins. The LVT-only trial had 119% and 2.6%.

So synthesis at the new period closed the grade on its own, and the SLVT cells (3.81% of the logic
cells in the end) gave about 6 ps of margin and saved 339 um2 of upsizing and buffers. Sizing and
buffering (lever 3) came with the same repairs. The later levers (the loop logic at its macro pins,
clock skew scheduling and an RTL change) were not needed, and no RTL change was made.

``wb_ready`` closed at its cause, the logic between the pin and its capture registers. In the
grade a BUFx6f SLVT buffer stands at the pin and the enables fan out through four cells, 210 ps
inside the block instead of 283 ps. The worst capture register (``skid_data[34]``) is still clocked
40.6 ps before the mean, so the plan's aim of 20 ps was not reached, and the path meets with +56.3 ps
anyway (flow extraction).

Runs
----

==========  ===============================================================  ==================================================
Run         What failed                                                      Fix
==========  ===============================================================  ==================================================
1           The floorplan could not read the SLVT cells' LEF, given as a     The SLVT LEF joins the additional LEFs, which
            second cell LEF.                                                 every script reads one by one.
1           Global route after the repair: one gcell edge one track over,    Where the incremental route leaves overflow, the
            at lane pair 2's bank 1 pins (209.2, 9.1 um). The first route    stage routes the whole layout again in the first
            had cleared the same area in nine rounds, and the incremental    route's rounds. It removes the old markers first,
            route after the repair ran three passes. The full route then     since the router reported them once more.
            cleared it, but its report still listed the old marker.
1           The finish stage: no filler cells for the SLVT implant.          SLVT fillers join the grade's fill cells.
1           The finish stage's scan enable check: a net of the ``scan_en``   The grade's repairs keep every net to that fanout
            tree drove 66 loads (64 flops and two buffers), over the 64      (``REPAIR_MAX_FANOUT``).
            that the check allows.
2           Sign-off ``frozen``: 95 of the 105 west pins moved and 90        The floorplan takes the west pins from release
            changed their order, because the pin placer follows the          1.0's floorplan (``PIN_PLACEMENT_DEF``). All 444
            netlist.                                                         signal pins then equal release 1.0's final layout.
3           Sign-off ``record``: no row of ``drq_1200`` in                   The release run writes it (``make signoff`` runs
            ``runs/signoff.csv`` yet. Every other check passed.              with ``--record``).
==========  ===============================================================  ==================================================

Release 1.0 and release 1.1, built again after the changes to the constraints, the floorplan and
the global route stage, gave final DEFs equal by sha256 to those built before them.

Figures
-------

=================================  ======================  ======================  ======================
Figure (SS unless named)           Release 1.1 at 833.3    Run 2                   Run 3
=================================  ======================  ======================  ======================
Setup WNS ``func`` (flow)          -54.1 ps                +26.6 ps                +28.9 ps
Setup WNS ``func`` (sign-off)      not run                 +34.2 ps                +33.9 ps
Setup WNS ``func`` FF              not run                 +178.8 ps               +174.0 ps
Setup WNS ``shift``                not run                 +668.6 ps               +658.7 ps
Hold WNS ``func`` SS               not run                 +32.5 ps                +19.8 ps
Hold WNS ``func``/``shift`` FF     not run                 +8.1 ps                 +6.4 ps
Worst loop group (flow)            -50.4 ps (lane 6)       +31.3 ps (lane 7)       +28.9 ps (lane 0)
``wb_ready`` (flow)                -13.8 ps                not read                +56.3 ps
Port skew, clock skew              not run                 9.4 ps, 17.7 ps         9.3 ps, 16.5 ps
Hold cells                         1,728 (release 1.0)     1,834                   1,786
SLVT share                         0%                      not kept                3.81%
Placed cells                       49,183                  48,302                  48,142
Cell area                          7,808 um2               7,760 um2               7,730 um2
Routed utilization                 60.4% (release 1.0)     60.3%                   60.2%
Power                              90.47 mW at 937.5 ps    101.73 mW               101.22 mW
IR drop VDD, VSS                   2.23%, 2.05% (937.5)    2.50%, 2.30%            2.50%, 2.30%
Sign-off                           not run                 28 pass, frozen and     29 pass, record open
                                                           record fail
=================================  ======================  ======================  ======================

Sign-off figures are those of ``signoff run signoff/drq_1200.toml``, and flow figures those of the
flow's final report. The hold cells are counted by the pins they delay, as in the flow's report.
Run 3's power at the workload splits as follows:

===========================================  ==========
Part                                         Run 3
===========================================  ==========
Clock tree and clock pins                    6.48 mW
Flops                                        15.43 mW
Combinational logic                          4.77 mW
Leakage (included in the three above)        1.23 mW
SRAM macros, from their Liberty models       56.10 mW
SRAM macros, the grade's addition            18.45 mW
Whole block                                  101.22 mW
===========================================  ==========

The plan estimated 101.6 mW. The SLVT cells add almost nothing to the leakage (1.23 mW against
release 1.1's 1.22 mW), because they are few. The IR drop follows the current, from 2.23% to 2.50%
on ``VDD``.

The sign-off's mutant check passes, with three control mutants surviving: the two of release 1.1
that are equivalent at the ports (107 and 109), and 93, which holds the skid register's last-beat
flag at 0. That one shows at the ports as a BLOCKS count one short after a block whose last beat
waited in the skid register, which no run of the bench reads. It is answered by a test in the record
of the release run.

Not run here: the sign-off of release 1.1's configuration with the new bench cases, and the release
run, which have records of their own.
