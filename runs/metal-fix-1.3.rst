Release 1.3: a practice metal-only fix
======================================

Release 1.3's spare groups are there for fixes in M1 to M7 and their vias alone. No such fix had
been made, so the plan's fix flow and the review's R5 and R6 (design review, section Release 1.3)
rested on the plan alone. This run makes one on release 1.3's routed layout, the layout of the
release run (final DEF 9792881e...), with ``make spare-metal-fix`` at commit 6bdcfa1 and the path
report added at the commit after it. It is no release and changes no release's layout.

The fix
-------

The fix keeps the logic, so that the same bench and proofs apply: it puts two spare inverters in
front of D of ``g_lane[5].u_lane.u_requantize.relu_s6``, the ReLU flag's stage 6 register in lane 5's
requantizer. The stage ``flow/metal_fix.tcl`` reads the final database, fill included, finds by
query the complete group nearest the register whose two inverters are still spare, takes their
inputs off the group's tie net, joins them between the register's old D net and D, and destroys the
wires of the four nets whose pins changed. The incremental global route and the detailed router then
lay those four nets again. No cell is placed, moved or legalized.

.. code-block:: text

   Metal fix fix1: inv0, inv1 of group g28, 5.25 um from g_lane[5].u_lane.u_requantize.relu_s6$_DFF_P_
   Metal fix fix1: 4 nets to route again: _44418_, spare_g28_tielo, fix1_n0, fix1_n1

The detailed router left no violation.

Group g28 is in lane pair 2's band, row 1, whose flops are on lane 5's accumulate and requantize
gates. The stage took 48 s on 8 threads, and a second run gave the same DEF and GDS by sha256
(e444d9ea... and 4575e72e...).

What changed
------------

The check ``scripts/check_metal_fix.py`` compares the fix's final DEF with the release's
(``make spare-metal-fix-check``):

.. code-block:: text

   Components: 286051 in the release, 286051 in the fix
   Pins: 446, supply nets: 2, unchanged
   Nets: 52826, 2 new, 4 with other pins (_44418_, fix1_n0, fix1_n1, spare_g28_tielo), 4 with other wiring
   Changed shapes by layer: M1 22, M2 91, M3 52, M4 6, V1 22, V2 29, V3 4
   PASS: no cell, pin or supply wire changed; 4 nets rewired on M1, M2, M3, M4, V1, V2, V3 only

Every cell, fill and tap kept its master, origin and orientation, the pins and the supply wiring
(M8 and M9 among it) are the same, and the router rewired the four nets whose pins changed and no
other net: no neighbour's wire and no clock net moved. The masks that change are M1 to M4 and V1 to
V3. Its bad case, the fixed DEF with one fill cell moved by one site, fails as it must
(``make spare-metal-fix-check-bad``):

.. code-block:: text

   FAIL: 1 cell moved or changed, such as FILLER_0_1246 (from '... PLACED ( 69444 2160 ) N ;' to '... PLACED ( 69498 2160 ) N ;')
   Metal fix check fails on its bad input, as it must

Timing
------

The flow's report (``reports/metal_fix.rpt``) on extracted parasitics before and after the fix reads
the same worst slack in every scene: +32.6 ps setup at SS, +12.5 ps hold at FF, loop groups +32.6 to
+63.4 ps. On the fixed path itself, from ``relu_s5`` to ``relu_s6``:

=============================  ==========  ==========
Path to ``relu_s6/D``          Before      After
=============================  ==========  ==========
Setup, ``func`` at SS          +796.1 ps   +765.0 ps
Hold at FF                     +25.6 ps    +38.6 ps
=============================  ==========  ==========

The two inverters add 22.5 ps at SS (11.9 and 10.6 ps) and 9.6 ps at FF.

Equivalence and sign-off
------------------------

The equivalence checker proved the fixed netlist equal to the patched RTL with ``scan_en`` at 0
(``make spare-metal-fix-equiv``): EQUIVALENT.

``make spare-metal-fix-signoff`` runs the whole sign-off on ``signoff/drq_spare_fix.toml``, release
1.3's configuration with the fix's DEF and GDS and the same locked limits, so its frozen check holds
release 1.0's outline, pins, pin order and M9 straps. The first run (15:36) failed only its record
check, for want of rows; the second, with ``--record``, wrote the rows of ``drq_spare_fix`` into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  bench        15 of 15 items passed, 698 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drq_spare_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.3's sign-off, its worst slacks at SS and its hold at every corner are the same
(+38.4 ps setup, +12.25 ps hold at FF). Setup at TT and FF reads 0.1 and 0.95 ps less (+176.5 and
+240.2 ps), the mean clock arrival of the port registers 0.01 ps later, the wire 12.1 um longer and
the power 0.05 uW higher. The worst paths at TT and FF (``wb_ready`` to ``blocks_sent``) do not pass
through the fix, and the cause of their move was not traced.

Not done
--------

- The fix keeps the logic. A fix that changes it, such as the review's case in lane 5 (a gated
  flop with a synchronous reset and two gates), needs RTL of the fix, a bench for it and a patch of
  a spare flop's D off its scan link; none of that was made. The recipe for an ungated ``core_clk``
  flop in the south half (R1) is untried.
- The router rewired only the fix's nets here, with incremental routing on a four-net change. The
  plan's way of holding the other wires as special nets was not needed and is untried, and a larger
  fix may disturb more.
- The spare check is not run on the fixed layout, where group g28 is no longer complete by design.
