Release 1.4
===========

The release run took a clean checkout of commit 894f5d1 into a new folder, with ``build/`` linked to
an empty folder and an empty home folder, and ran in turn ``make -j2 all`` (437 s: releases 1.0 to
1.4 from synthesis to views), ``make signoff`` (4,972 s: the whole sign-off of each of the five
releases with ``--record``, the own checks and the floorplan check on each final layout, and the
equivalence of the final netlists of releases 1.1 to 1.4), then ``signoff run
signoff/drq_metal.toml --release`` (823 s) beside every bad case and the view read-backs of the five
releases, and last the practice metal fix of release 1.3 and its bad case. A CI run (``.ci/run`` on a
clean clone of the same commit, empty home folder, ``CI=true``) went on beside ``make signoff``.
Every step passed.

Layouts
-------

``make -j2 all`` rebuilt releases 1.0 to 1.3 to the final DEFs of release 1.3's release run, by
sha256, and release 1.4 to the layout of run 3 of the record *Release 1.4: a metal-only fix on
release 1.3*:

=========  ====================================================================  =========================
Release    ``6_final.def`` (sha256)                                              Against
=========  ====================================================================  =========================
1.0        aaa0e9a0d2dd2da085225a80e30e95050299ec851f909cf90be0f12794493b07      release 1.3's release run
1.1        ed6587d7f163f82bf8bcdc028010cdfd70380adc0aba4cee38c938164cfffd66      release 1.3's release run
1.2        4938d800342a4a31087cb25634e52009d7efafa3314fb2cd24ba17fdd4ab8128      release 1.3's release run
1.3        9792881e4bb7eadf7cabc08aff6bd688df491a77e02f9c9c0fa161d4207e829a      release 1.3's release run
1.4        ba2d866847a31af4eaf9f9041ad4e5f26e5e79f5d08e0b9eabe692349a0a94ce      run 3 of the development
                                                                                 record
=========  ====================================================================  =========================

The global route of every release now prints the overflow left after the incremental route of the
repairs. It reads 0 gcell edges in all four layouts, release 1.3's included, whose log also holds
the router's note that the incremental route had left 22 tracks before its rerouting passes. The
report changes no layout.

The fix
-------

The connection stage made 182 connections on 48 spare gates, 9 spare flops and the D pins of three
registers, with 48 new nets and 110 nets whose pins changed, and the equivalence checker proved the
connected netlist equal to the patched RTL before any wire was touched (EQUIVALENT). The fix's route
then printed:

.. code-block:: text

   Overflow after the incremental route: 0 gcell edges
   Nets held as special nets while the fix routes: 52736
   [INFO DRT-0199]   Number of violations = 0.

The own metal-fix check against release 1.3's final DEF:

.. code-block:: text

   Components: 286051 in the release, 286051 in the fix
   Pins: 446, supply nets: 2, unchanged
   Nets: 52872, 48 new, 110 with other pins (_01534_, _02160_, _02195_, _04239_, _07614_, _11600_, _11718_, _11721_ and more), 110 with other wiring
   Changed shapes by layer: M1 554, M2 2458, M3 1950, M4 754, M5 420, M6 127, M7 40, V1 554, V2 831, V3 283, V4 182, V5 56, V6 26
   Nets outside the list: 0 with other pins, 0 with other wiring, changed shapes by layer: none
   PASS: no cell, pin or supply wire changed; 110 nets rewired on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 only, all of them of the connection list

The 48 new nets are the list's own, and no net of release 1.3 is gone. The synthesized netlist of
the patched RTL, which serves the proofs only, has 42,173 cells by the sign-off's count, 193 more
than release 1.1's 41,980 (9 of them registers); the fix adds no cell and uses 57 spare cells.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for the five configurations:

.. code-block:: text

   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of releases 1.0 to 1.3 in ``runs/signoff.csv`` came out unchanged, and drq_metal's 17 rows
come from this run. Release 1.4's sign-off, in excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  bench        16 of 16 items passed, 628 s
   PASS  coverage     3 of 3 items passed, 653 s
   PASS  rtl          7 of 7 items passed, 770 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  mutants      2 of 2 items passed, 937 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drq_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, the clock tree, the outline, the pins, the pin
order and the M8 and M9 wires against release 1.3's final DEF. Its figures: 0 cells added, 0 moved,
0 removed, 0 resized, 110 nets rerouted. The sign-off's equiv check proved the final netlist's 10,170
registers equal to the synthesized netlist's, and listed only the 87 unused spare flops as registers
of the final netlist alone, so it paired the nine used ones with the patched RTL's registers. The rtl
check proved 9,570 of them against the RTL and left 600 compare points of the requantizer to 64
random runs of 20,000 cycles, as in release 1.3. The equivalence checker of the project
(``make metal-equiv``, run by ``make signoff``) proved the final netlist, with the nine flops renamed
in its copy, equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT.

The mutant check counted 30 of 30 mutants and 18 of 20 in control logic, with release 1.1's two
survivors (107 and 109), which are in unchanged logic. No survivor lies in the new logic.

Slack at each corner, in ps, with release 1.3 in brackets:

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +38.4 (+38.4)    +36.2 (+36.2)    +722.6 (+763.3)  +36.2 (+36.2)
TT       +176.0 (+176.7)  +20.6 (+20.8)    +791.1 (+818.4)  +20.6 (+20.8)
FF       +240.2 (+241.2)  +12.3 (+12.3)    +827.5 (+847.7)  +12.3 (+12.3)
=======  ===============  ===============  ===============  ===============

The worst paths of ``func`` are release 1.3's: lane 3's accumulate loop at SS, ``wb_ready`` to
``u_writeback.blocks_sent[26]`` at TT and FF, and the scan link from ``spare_g05_flop1`` at FF for
hold. The worst setup of ``shift`` is now the read path of ID bit 1,
``u_responder.ack_rdata[1]`` to ``u_apb.apb_prdata[1]/D``, through the fix's AOI22 and NAND2, and
the worst hold at TT the scan link into the flag register, ``spare_g08_flop1/QN`` to
``spare_g08_flop0/SI``. Clock skew 16.9 ps, port skew 8.4 ps, clock slew 37.6 ps, all as release
1.3's within 0.1 ps.

The new paths (``reports/clip_paths.rpt`` of the fix stage, the flow's timing on its extraction),
worst slack in ps:

=====================================  ===========  =========  =====================================
Endpoint                               Setup at SS  Hold at FF  Worst setup start
=====================================  ===========  =========  =====================================
Lane 7 decision, ``spare_g44_flop0``   +123.6       +53.7      ``zero_s8[1]`` of lane 7
Lane 6 decision, ``spare_g35_flop0``   +137.0       +48.7      ``zero_s8[0]`` of lane 6
Lane 5 decision, ``spare_g29_flop1``   +88.5        +66.3      ``zero_s8[0]`` of lane 5
Lane 4 decision, ``spare_g29_flop0``   +148.5       +43.7      ``zero_s8[0]`` of lane 4
Lane 3 decision, ``spare_g23_flop1``   +100.5       +63.8      ``zero_s8[0]`` of lane 3
Lane 2 decision, ``spare_g23_flop0``   +149.3       +58.0      ``zero_s8[0]`` of lane 2
Lane 1 decision, ``spare_g17_flop0``   +102.5       +58.8      ``zero_s8[0]`` of lane 1
Lane 0 decision, ``spare_g17_flop1``   +108.1       +82.2      ``zero_s8[0]`` of lane 0
Flag, ``spare_g08_flop0``              +335.9       +40.9      chain from ``spare_g44_flop0``
STATUS bit 2, ``cmd_rdata[2]``         +325.5       +31.8      ``u_responder.cmd_addr[0]``
ID bit 0, ``apb_prdata[0]``            +751.9       +66.2      ``u_responder.ack_rdata[0]``
ID bit 1, ``apb_prdata[1]``            +713.5       +61.4      ``u_responder.ack_rdata[1]``
=====================================  ===========  =========  =====================================

The chain from lane 7's register to the flag takes 517 ps at SS from clock to D, through g44's
repeater, four chain gates, g17's repeater and the flag's NOR2, AOI22 and NOR2, and its shortest
path, at FF, holds by +136.4 ps. The flag's hold at FF (+40.9 ps) is its own loop from its QN, and
that of ``cmd_rdata[2]`` (+31.8 ps) the path from the flag's QN through the OAI22, the shortest of
the new paths. No delay cell was needed. The sign-off's figures for the whole block are those of the
table above, whose worst paths are not new ones except the ID bit 1 path in ``shift``.

Power and IR at the workload (``test=workload``, TT): 90.93 mW, 0.01 mW more than release 1.3
(clock 5.90, sequential 14.03, combinational 4.58, leakage 1.22, macros 66.42 mW). The static drop
is 2.23% on ``VDD`` (15.6 mV) and 2.05% on ``VSS`` (14.3 mV) at lane pair 3's bank 0 macro, as in
release 1.3. Size: 50,378 placed cells and 7,903.0 um2 of standard cells, as in release 1.3, 328,043
um of wire (326,967), 480,249 vias, no router violation, 0 DRC violations.

The ``--release`` run
---------------------

``signoff run signoff/drq_metal.toml --release`` ran on the same checkout once ``make signoff`` had
written drq_metal's rows (823 s, 8 cores):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

It passed with nothing open. The ``--release`` runs of releases 1.0 to 1.3 were not repeated: their
final DEFs equal those of release 1.3's release run, where release 1.3's passed, and those of
release 1.2's, where the others passed.

Own checks
----------

``make metal-final-checks`` passed on the fixed layout, in excerpt:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs                     (RTL, the patched bench)
   reset: no unknown outputs                     (final netlist)
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: every loop group meets setup at the slow corner          (worst lane 3, +32.8 ps)
   Floorplan check: pass
   PASS: no cell, pin or supply wire changed; 110 nets rewired on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 only, all of them of the connection list
   PASS: all 182 listed pins of 60 cells are on their listed nets
   PASS: every one of the 96 spare flops is in a chain and on its band's clock, and the 87 unused ones have D on their own scan input (3 through buffers or hold cells)
   PASS: 9 groups used (g08, g15, g17, g22, g23, g27, g29, g35, g44); worst point (290.99, 62.51) um is 22.15 um from the nearest complete unused group (g41), 0 of 54803 points beyond 25 um
   PASS: 70 tapped nets carry what the list says, 0 not checked here

The scan chains are release 1.3's, 1,243 or 1,244 flops in each core chain and 311 in chain 8, with
the nine used flops in their places. The four-state reset run reads ID 0x4452_5102 twice and finds
no unknown output after either reset.

Bad cases
---------

Every bad case failed as it must (about 15 minutes in all): the own checks of the final layouts of
releases 1.0 to 1.4, the floorplan checks, the view read-backs and the footprint checks, and release
1.4's new cases:

.. code-block:: text

   FAIL: 1 cell moved or changed, such as FILLER_0_1246 ...
   Metal fix check (moved cell) fails on its bad input, as it must
   FAIL: 1 net outside the connection list rerouted, such as _00003_ on M3
   Metal fix check (rerouted net) fails on its bad input, as it must
   FAIL: listed pin A of spare_g44_nor0 is on its group's tie net, not on _18018_
   FAIL: listed pin B of spare_g44_nor0 is on its group's tie net, not on _18054_
   FAIL: listed pin Y of spare_g44_nor0 is open, not on clip7_low
   Spare check with the list (tied) fails on its bad input, as it must
   FAIL: input A of spare_g22_nand1 is on _00001_, not on its group's tie net
   Spare check with the list (connected) fails on its bad input, as it must
   FAIL: point (320.98, 62.51) um of the standard-cell area is 31.71 um from the nearest complete group (g46), more than 25 um
   Spare check with the list (moved) fails on its bad input, as it must
   FAIL   spare_g22_aoi0/B1 _17891_: reads registers outside the lane's S8 registers
   Tap check fails on its bad input, as it must

The practice metal fix of release 1.3 still builds as it is (``make spare-metal-fix``, 38 s), and
its moved-cell case fails (``make spare-metal-fix-check-bad``).

Views
-----

The view read-backs of the five releases passed. Release 1.4's abstract has release 1.3's size and
446 pins, its GDS labels all 446, and its timing models read against the routed block (ps):

=============  =====  ========  ========  ========  ========
Ports          Check  SS block  SS view   FF block  FF view
=============  =====  ========  ========  ========  ========
Drain inputs   setup  310.41    312.50    440.94    443.22
Drain inputs   hold   64.50     63.29     29.44     27.64
drain_ready    setup  347.94    346.66    418.38    416.33
drain_ready    hold   114.14    116.61    53.63     55.81
wb_data        setup  242.09    240.40    365.15    363.08
wb_data        hold   135.72    138.38    66.24     68.37
wb_valid       setup  230.47    229.23    356.36    354.16
wb_valid       hold   220.76    223.36    108.51    110.56
wb_ready       setup  65.17     67.26     243.49    245.51
wb_ready       hold   88.24     82.43     40.45     35.61
APB inputs     setup  4296.53   4296.47   4609.86   4609.88
APB inputs     hold   48.80     49.94     19.65     20.20
APB outputs    setup  4654.77   4654.62   4806.50   4806.16
APB outputs    hold   127.99    129.20    64.50     65.28
=============  =====  ========  ========  ========  ========

No port reads more than 2.74 ps better in the model than in the block (``wb_data[28]`` hold at SS),
and the largest pessimism is release 1.3's, 13.38 ps on the hold of ``drain_data[5]`` at SS. Against
release 1.3 every port group's slack moves by at most 1.5 ps (``drain_inputs`` setup at SS, 310.41
against 311.21 ps, and ``wb_ready`` setup at SS, 65.17 against 66.59 ps). The spare list
``drq_spares.csv`` has 768 rows with the column ``used`` filled for the 57 used spare cells.

CI
--

CI passed on a clean clone of 894f5d1 in 818 s (13 min 38 s), beside ``make signoff`` of the release
run on the same 15 cores. Release 1.4's part (its lock, design and bench checks, the tap check on
release 1.3's stitched placement and its bad case) took 77 s in the work area. A clean clone of
5da9e1d, whose later commits change documents and run records only, passed ``.ci/run`` in 586 s
(9 min 46 s) with nothing else running on the machine.

Later commits
-------------

Commits 8926b0c and 49c71b0 make the tap check use the Liberty reader and function compiler of
release 1.1's patch tool instead of a copy, and fold release 1.4's two spare-check bad cases into
release 1.3's generator. Neither touches a layout, a configuration or a sign-off input. The tap
check's output on release 1.3's final netlist and the two bad DEFs came out the same byte for byte
as before, and ``make metal-ci``, ``make metal-check-spares-bad`` and release 1.3's spare bad cases
passed on them in the work area. The release run was not repeated for them.

Not done
--------

- The ``--release`` runs of releases 1.0 to 1.3 were not repeated (their layouts are unchanged).
- The bench fails on an unknown bit 2 even where a row with an unknown sum could explain it (design
  review, F6); no run showed one.
- The tap check in CI reads the stitched placement, where nine of the 70 tapped nets do not exist
  yet; the final netlist's check covers all 70.
