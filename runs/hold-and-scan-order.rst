Hold cells: scan order by clock leaf, hold delay cells and margins
===================================================================

The routed block of f5813a0 passed sign-off with 6,397 hold buffers, 12% of its placed cells. The
README put most of them on scan shift paths. We counted them by the pins that each one delays,
through any further hold buffers, with a new report of the flow (``hold buffers:`` lines in the
stage reports from the clock tree on):

.. code-block:: text

   final hold buffers: 2326 to scan inputs, 1427 to macro inputs, 2638 to other functional pins, 6 shared

So 36% sat on scan paths, not most. The rest delay the accumulator macros' write data and address
pins, whose typical-only view asks for a long hold, and flop-to-flop functional paths such as the
deskew delay lines. Both kinds came in chains of three or four ``BUFx2`` cells.

Causes
------

Scan paths. The chains were stitched by location before the clock tree existed. At the built tree
(detailed placement of f5813a0, placement parasitics, FF), the 5,809 scan links between flops of one
leaf had a hold slack of 10 ps or more, none failing. Of the 4,304 links between leaves, 181 failed
and 1,377 were under 10 ps, the old hold margin.

Functional paths. Hold repair used ``BUFx2`` and ``BUFx4``, since the platform's bar on fractional
drives (``*xp*``) also bars the kit's hold delay cells ``HB1xp67`` to ``HB4xp67``. One delay cell
gives a hold path the delay of three or four buffers.

Margins. Hold was repaired to 10 ps at the tree and at global route and to 5 ps on the routed
layout, although the flow's final hold read within 0.9 ps of the sign-off's:

==================  ===========  ============  ===========  ============
Corner and check    f5813a0      f5813a0       this run     this run
                    flow final   sign-off      flow final   sign-off
==================  ===========  ============  ===========  ============
setup, SS           +31.1        +35.2         +50.0        +57.9
hold, SS            +30.3        +29.4         +31.4        +30.7
hold, FF, func      +10.1        +9.8          +10.1        +8.5
hold, FF, shift     +9.9         +9.0          +10.1        +8.5
==================  ===========  ============  ===========  ============

Fixes
-----

- After the tree is built, the core chains are cut again by clock leaf (``flow/scan.tcl``, called
  from ``flow/cts.tcl``). Flops of one leaf follow each other, and each chain passes from leaf to
  leaf in falling order of clock arrival at FF, with its two westernmost leaves at the ends. The
  chains keep 1,225 or 1,226 flops each and have 36 to 42 links between leaves. The ``apb_clk``
  chain is unchanged.
- Hold repair may use ``HB1xp67`` to ``HB4xp67`` (``HOLD_DELAY_CELLS``). They are freed for the
  hold repair of each stage and barred again after it.
- ``HOLD_MARGIN`` went from 10 to 5 ps, since hold lost 7 ps from the tree's estimate to global
  route and 4 ps from global route to the extracted wires in the f5813a0 run. ``ECO_HOLD_MARGIN``
  went from 5 to 2 ps, above the largest gap in the table (1.6 ps at FF).

Trials at the clock tree
------------------------

Each trial ran the clock tree stage on the same detailed placement (f5813a0's, equal to this run's,
since the fixed outline gave the same floorplan):

========================================  ============  ===========  ==============
Trial                                     Hold cells    Setup, SS    Scan-path cells
========================================  ============  ===========  ==============
f5813a0 scripts (location order, 10 ps)   5,137         +30.9        1,483
leaf order, margin 10 ps                  3,707         +24.1        12
leaf order, margin 5 ps                   3,657         +20.7        11
leaf order, margin 5 ps, delay cells      1,274         +44.0        10
========================================  ============  ===========  ==============

The margin alone saved 50 cells at the tree. The leaf order took the scan-path buffers away, and
the delay cells took three in four of the rest. Global route of the last trial had no overflow, and
its usage was 18.20% against 18.34% for the run without delay cells, so congestion gives no reason
to keep the delay cells barred.

Run 1 (leaf order and margins, no delay cells) was taken to GDS and gave 4,125 hold cells (61 scan,
1,261 macro, 2,755 other functional, 48 shared), a design area of 11,873 um2 and a flow setup slack
of +38.2 ps. Run 2 adds the delay cells, and its layout is the one signed off.

Results
-------

Run 2 was made by the scripts of commit 88672e5 and given a whole sign-off run
(``--out build/signoff/run2``).
Its only failing check was ``record``, because the cell area and setup slack moved by more than 2%
from ``signoff.csv``:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 7777.8, recorded as 8141.1 (within 163)
           fail setup_slack_ns: 0.057882, recorded as 0.035196 (within 0.0187)
   SIGNOFF FAIL drq (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

================================  =================  =================
Figure                            f5813a0            Run 2
================================  =================  =================
Hold cells, to scan inputs        2,326              66
Hold cells, to macro inputs       1,427              1,098
Hold cells, other functional      2,638              564
Hold cells, shared                6                  0
Placed cells                      53,411             48,986
Cell area (um2)                   8,141.1            7,777.8
Utilization after routing         62.32%             60.43%
Wire length (um)                  313,056            318,161
Vias                              490,068            475,394
Setup slack, SS (ps)              +35.2              +57.9
Hold slack, SS (ps)               +29.4              +30.7
Hold slack, FF (ps)               +9.0               +8.5
Power on the workload (mW)        91.2               90.5
IR drop, VDD                      2.23%              2.23%
================================  =================  =================

The power falls only 0.8%, because the macros take 66 of the 90 mW. The own checks pass on run 2:
the scan shift simulation through all nine chains (256 bits each, no errors), the four-state reset
on the RTL and on the routed netlist, SLVT 0.00%, utilization 53.00% at the floorplan, every loop
group (worst lane 6, +54.0 ps), and the floorplan check of the finished layout with the frozen
outline. The final netlist, with the new scan order, is proved equal to the RTL with ``scan_en`` at 0
(``make equiv EQUIV_STAGE=finish``, 18 s).

The wire length grew by 1.6%, mostly in the links between leaves, which cross a chain's share of the
strip. The vias fell by 3%, with the hold cells.

Other classes of the sign-off report
------------------------------------

We read the slack, clocks and electrical sections of run 2 at every corner.

- Slew. No pin is within 10% of a limit. The worst is ``hold9661/Y`` at SS, 286.3 ps against
  320 ps (89.5%), an ``HB1xp67`` driving the ``wdata_in[49]`` pins of both banks of lane pair 3
  (15.5 fF, of which 10 fF are the two macro pins). The delay cells' outputs reach 278 to 286 ps at
  SS, because a delay cell has slow edges by design. That margin is left as it is.
- Capacitance. The worst is the same pin, 15.6 fF against 23.0 fF (68%). Neither Liberty nor the
  SDC limits fanout.
- Setup. The worst path at SS (+57.9 ps) runs from lane 4's ``active_scale`` through the requantize
  multiplier to ``low_s5``. The loop groups lie between +54.0 ps (lane 6) and +94.0 ps (lane 3).
- Hold. The worst at FF (+8.5 ps) runs from ``scan_in[0]`` to the first flop of chain 0, a
  parameter word flop beside the parameter macro, in functional mode with the scan port's budget.
- Clocks. Port register skew is 11.2 ps at SS against a limit of 46.9 ps, and clock slew 33.9 ps
  against 60 ps.

Not checked here: the DRC deck ran on 47 of the 231 windows, as in every run, and the SRAM paths
rest on typical-only views.
