Power grid and the final sign-off
=================================

With the testbench fixed, the power and IR checks ran on the routed layout of commit 9c66ca6 and
the static drop failed at every accumulator macro, while the cells elsewhere stayed under 1%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.4873 % (at most 3), 24.4 mV at g_pair[0].u_pair.u_bank1.u_macro
         fail drop/VSS: 3.2526 % (at most 3), 22.8 mV at g_pair[0].u_pair.u_bank1.u_macro
   figures: power_mw=91.273

The plan gave M9 the 10.8 um pitch of M8, but the grid script had 21.6 um. Bringing M9 to 10.8 um
moved the drop only to 3.43%, so M9 was not the narrow link. The sign-off's resistances are 0.40
ohm per square on M7, and 8.2 ohm per V6 and V7 cut. A 0.544 um M7 strap at a 21.6 um pitch
carried the current of a whole 21.6 um column, about 10 mA next to a macro pair, and the M6 straps
over the macros reached it from up to 10.8 um away. With M7 at 10.8 um as well the drop is 2.23%.

The new grid changed the repair after the clock tree, and global routing then ended with one M3
edge at the north edge one track over its adjusted capacity, with free tracks left according to
the router. M3 now keeps 15% of its tracks for pin access instead of 20%, which left no overflow and
no router markers. Setup slack at the flow's final report fell from +47.8 to +31.1 ps with the extra
M7 straps.

=========================  ==============  ==============  ==============
Figure                     M7, M9 at 21.6  M9 at 10.8      M7, M9 at 10.8
=========================  ==============  ==============  ==============
IR drop VDD                3.49%           3.43%           2.23%
IR drop VSS                3.25%           3.24%           2.05%
Setup WNS at SS (flow)     +49.7 ps        +47.8 ps        +31.1 ps
Hold at FF (flow)          +10.3 ps        +10.2 ps        +9.9 ps
Global route overflow      0               0 (M3 at 15%)   0
Router markers             0               0               0
=========================  ==============  ==============  ==============

The second column needed the M3 change to route at all. The whole sign-off then ran on the layout of
commit f5813a0, with ``--record``, in 16 minutes:

.. code-block:: text

   PASS  lock 2/2, size 2/2, placement 4/4, structure 6/6, design 14/14, grid 7/7, bench 14/14,
         macros 11/11, coverage 3/3, crossings 7/7, equiv 6/6, parasitics 3/3, electrical 13/13,
         corners 11/11, slack 36/36, mutants 2/2, lvs 7/7, gatesim 20/20, rtl 7/7, routing 6/6,
         power 4/4, drc 3/3, exceptions 3/3, constrained 19/19, clocks 16/16, sdc 23/23,
         ir 2/2, goals 2/2
   N/A   frozen, antenna (no rules in the kit), rebuilt, levels, faults, record (written)
   figures: setup_slack_ns=0.035196 hold_slack_ns=0.009036 power_mw=91.221 ir_drop_pct=2.226
            clock_skew_ns=0.0197 port_skew_ns=0.0115 clock_slew_ps=33.7 die_area_um2=20939
   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run left out or estimated, in its own notes: paths through the SRAM macros and their
power are estimates, because the macros have a typical view only. The DRC deck ran on 47 of the
die's 231 windows, and 32,287 markers lie in 14 rules that stock ASAP7 blocks break too and are not
judged. LVS traced the GDS's metal to the cells' pins, because ASAP7 has no LVS deck. The netlist
equals the RTL by proof except for 600 of 31,872 compare points in the requantizer's shift stage,
which rest on 20,000 random cycles. Two control mutants survive, and both are equivalent at the
ports (see the README).

The project's own checks on the same layout (``make own-checks CHECKS_STAGE=6_final``, with the
routed netlist for the reset run) all passed, and each failed on its bad input
(``make own-checks-bad``):

.. code-block:: text

   scan shift: all 9 chains pass            (256 bits through each, chains 0, 2 and 5 inverting)
   reset: no unknown outputs                (RTL and routed netlist, both domains, every edge)
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: utilization at the floorplan is 53.00%, within 1 point of 53%
   loop_lane0 63.1  loop_lane1 69.6  loop_lane2 62.5  loop_lane3 69.6
   loop_lane4 59.0  loop_lane5 65.8  loop_lane6 34.0  loop_lane7 39.2   (ps, propagated, extracted)
   PASS: every loop group meets setup at the slow corner
