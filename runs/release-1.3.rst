Release 1.3
===========

The release run took a clean checkout of commit 6cd02d4 into a new folder beside the locked limits,
with ``build/`` linked to an empty folder and an empty home folder, and ran in turn ``make -j2 all``
(361 s: releases 1.0, 1.1, 1.2 and 1.3 from synthesis to views, two make jobs of 8 threads each),
``make signoff`` (4,164 s: the whole sign-off of each release with ``--record``, the own checks and
the floorplan check on each final layout, and the equivalence of the ECO's, the grade's and release
1.3's final netlists), ``signoff run signoff/drq_spare.toml --release`` once ``make signoff`` had
written release 1.3's rows into ``runs/signoff.csv``, every bad case, and the view read-backs of the
four releases. A CI run (``.ci/run`` on a clean clone of the same commit, empty home folder,
``CI=true``) went on beside ``make signoff``. The later commits change documents, run records, release
1.3's rows in ``runs/signoff.csv`` and a comment in its sign-off configuration, none of which the
layout or a check reads, add the practice metal fix's target (record *Release 1.3: a practice
metal-only fix*), and at c718055 move the flow's repeated detailed-route checks, final-layout writes
and GDS merge command into one procedure or make variable each. A clean clone of c718055 rebuilt with
``make -j2 all`` (6 min 30 s) gave the same final DEFs of the four releases and of the practice fix,
and the same GDS of releases 1.0, 1.1, 1.2, 1.3 and the fix, by sha256, as this run; its
``make spare-final-checks``, the fix's bad case and ``make ci`` passed.

Layouts
-------

The four final DEFs, by sha256:

=========  ====================================================================  ==============================
Release    ``6_final.def`` (sha256)                                              Against
=========  ====================================================================  ==============================
1.0        aaa0e9a0d2dd2da085225a80e30e95050299ec851f909cf90be0f12794493b07      the same as release 1.2's
                                                                                 release run
1.1        ed6587d7f163f82bf8bcdc028010cdfd70380adc0aba4cee38c938164cfffd66      the same as release 1.2's
                                                                                 release run
1.2        4938d800342a4a31087cb25634e52009d7efafa3314fb2cd24ba17fdd4ab8128      the same as release 1.2's
                                                                                 release run
1.3        9792881e4bb7eadf7cabc08aff6bd688df491a77e02f9c9c0fa161d4207e829a      the same as run 5 of release
                                                                                 1.3's record
=========  ====================================================================  ==============================

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for all four configurations, and the own checks, the floorplan
checks and the three equivalence proofs passed:

.. code-block:: text

   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The records of releases 1.0, 1.1 and 1.2 in ``runs/signoff.csv`` came out unchanged, and release
1.3's 17 rows come from this run. Release 1.3's whole sign-off, in excerpt:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 51 s
   PASS  frozen       4 of 4 items passed, 192 s
   PASS  crossings    7 of 7 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  bench        15 of 15 items passed, 526 s
   PASS  equiv        6 of 6 items passed, 567 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  constrained  19 of 19 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  power        4 of 4 items passed, 740 s
   PASS  gatesim      22 of 22 items passed, 849 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 953 s
           note: survivor 107 (control): ... g_lane[4].u_lane.u_accumulate.s3_switch stuck at 1 ...
           note: survivor 109 (control): ... 'bias_read || field_read' stuck at 1 ...
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_traffic_start_ns=2589.8 bench_traffic_end_ns=5574.5 bench_rows_per_cycle=1
   bench_latency_cycles=9 synth_cells=41980 die_area_um2=20939 core_area_um2=19282 cell_area_um2=7903
   wire_length_um=3.2697e+05 power_mw=90.916 period_ns=0.9375 setup_slack_ns=0.038363
   hold_slack_ns=0.012253 timed_endpoints=43088 exceptions=10 excepted_endpoints=1220 max_delays_ns=0.9375
   SIGNOFF PASS drq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's structure, constrained, equivalence and RTL checks take the 96 spare flops and the
624 tied spare gates without an entry in the configuration (K1, K2, K8). The equivalence checker of
the project (``make spare-equiv``, run by ``make signoff``) proved the final netlist equal to the
patched RTL with ``scan_en`` at 0, with registers free rather than paired one to one: EQUIVALENT.

Slack at each corner, in ps (sign-off, SS 0.63 V 100 C, TT, FF), against release 1.1 in the same run:

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +38.4 (+56.8)    +36.2 (+30.8)    +763.3 (+745.3)  +36.2 (+29.6)
TT       +176.7 (+194.7)  +20.8 (+16.2)    +818.4 (+808.2)  +20.8 (+15.8)
FF       +241.2 (+249.5)  +12.3 (+9.5)     +847.7 (+841.3)  +12.3 (+9.2)
=======  ===============  ===============  ===============  ===============

Release 1.1's figures are in brackets. The goals hold FF hold in each mode at 9.2 ps or more: 12.25
ps in both (K7, R11).

Worst paths:

- Setup, ``func`` at SS, +38.4 ps: ``g_lane[3].u_lane.u_accumulate.sum_s3[0]`` to ``sum_s3[30]``,
  the accumulate loop of lane 3. Release 1.1's worst path was lane 0's loop at +56.8 ps. The loop
  groups of the own check read +32.8 ps (lane 3) to +63.5 ps (lane 6).
- Hold, both modes at FF, +12.3 ps: ``spare_g05_flop1/QN`` to ``u_param_port.param_word[104]/SI``,
  a scan link from a spare flop in the north row.
- Setup at TT and FF, ``func``: ``wb_ready`` to ``u_writeback.blocks_sent[26]/D``, +176.7 and +241.2
  ps; shift mode: ``u_responder.ack_error`` to ``u_apb.apb_pslverr``, an ``apb_clk`` path.
- Output setup at SS: ``wb_valid``, +233.6 ps; output hold at FF: ``drain_ready``, +51.9 ps.

Clocks: clock skew 17.0 ps, port skew 8.3 ps (``core_clk``, mean arrival 256.1 ps at SS, 191.9 ps at
TT and 156.2 ps at FF; ``apb_clk`` 83.0, 61.4 and 49.6 ps), and clock slew 37.6 ps at
``spare_g02_flop1/CLK``, against 60 ps. Release 1.1: 19.6, 11.2 and 33.9 ps.

Power and IR at the workload (``test=workload``, TT, mode ``func``), in mW:

=================================  ===============  ===============
Part                               Release 1.1      Release 1.3
=================================  ===============  ===============
Clock                              5.68             5.90
Sequential                         13.92            14.03
Combinational                      4.46             4.58
Leakage                            1.22             1.22
Macros                             66.41            66.42
Block                              90.47            90.92
Static IR drop, VDD                2.23%            2.23% (15.6 mV at lane pair 3's bank 0 macro)
Static IR drop, VSS                2.05%            2.05% (14.3 mV, the same place)
=================================  ===============  ===============

Release 1.3 draws 0.44 mW more than release 1.1, 0.22 mW of it in the clock, where the 96 spare
flops add clock pins and the tree is new; the plan had estimated about 0.2 mW. The drop is
set by the macros, whose power the sign-off takes from the specification, so it does not move.

Size: 50,378 placed cells (release 1.1: 49,183), 41,980 synthesized, 7,903.0 um2 of standard cells
(7,808.5), 326,967 um of wire (321,371), no router violation, 0 DRC violations, 32,199 stock markers
not judged (32,392). SLVT share 0%: every cell is LVT.

Own checks
----------

The own checks of release 1.3's final layout printed, in excerpt:

.. code-block:: text

   chain     clock    flops  inverted  checked  errors
       0  core_clk     1243       yes      256       0
       3  core_clk     1244        no      256       0
       8   apb_clk      311       yes      256       0
   scan shift: all 9 chains pass
   reset: no unknown outputs                     (RTL)
   reset: no unknown outputs                     (final netlist)
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   standard cells      42748       6524.9
   macros                  9       3803.3
   core                           19282.0
   utilization                     53.56%
   PASS: utilization at the floorplan is 53.56%, within 1 point of 53%
   PASS: every loop group meets setup at the slow corner
   Spare groups: 48 on a 16 by 3 grid, 48 complete, 768 cells of 16 kinds, 624 gates, 96 flops, 104.28 um2
   chain     flops  spare flops
   0          1243           15
   1          1243           12
   2          1243           14
   3          1244           14
   4          1243           15
   5          1243            4
   6          1243            3
   7          1244           16
   8           311            3
   clock         spare flops
   accumulate             28
   apb_clk                 3
   core_clk               37
   requantize             28
   D joined to SI's signal through buffers or hold cells: spare_g02_flop1, spare_g12_flop1, spare_g43_flop0
   PASS: all 48 groups are complete, each of its 16 kinds with its master and FIXED
   PASS: every input of the 624 spare gates is on its group's tie net and every gate output is open
   PASS: every one of the 96 spare flops has D on its own scan input (3 through buffers or hold cells), is in a chain and on its band's clock
   PASS: every one of 54803 points of the standard-cell area is within 25 um of a complete group (worst 17.78 um at (61.53, 38.20) um, g11)
   PASS: spare check
   Floorplan check: pass
   equivalence: EQUIVALENT (exit 0)

The utilization check reads the spares stage, where the groups are placed and the logic is release
1.1's netlist: 53.56%, 84 um2 under 54%. The floorplan check reads 53.02% at the floorplan, before
the spares. Chains 5 and 6 hold only 4 and 3 of the spare flops, against 12 to 16 in the other core chains;
why the stitcher's order gives them so few was not studied. The chains stay balanced at 1,243 or
1,244 flops.

Routing and the groups
----------------------

At global route there was no overflow in the final congestion report, and the router's tightest
area was at lane pair 2's bank 0 pins, (205.2, 14.8) um, at 119% of what detailed routing can fill,
as in releases 1.0 to 1.2. After the hold repair at global route, the incremental router reported an
overflow of 22 tracks before its rerouting passes and printed no figure after them, a message that
no other release's log holds. Detailed routing then ended with 0 violations and the sign-off's
routing check passed, but the overflow after the rerouting passes was not read. The flow's slack
over the stages (SS setup, FF hold, ps): placement +10.3 setup; after the tree +27.7, +12.0; at global
route after repair +28.6, +12.0; final +32.6, +12.5.

Global route demand at each group (``reports/spare_congestion.rpt``) is that of run 5 in release
1.3's record, since the layout is the same: worst 91.9% (g07, M7), the groups in the channel between
the parameter macro and band 0's pair at 80 to 92%, every other group at 70% or less (K5, R10).

Views
-----

The view read-backs of the four releases passed (releases 1.0, 1.1 and 1.2 as in release 1.2's
release run). Release 1.3's abstract has release 1.1's size and 446 pins, its GDS labels all 446,
and its timing models read, against the routed block, at worst (ps):

=============  =====  ========  ========  ========  ========
Ports          Check  SS block  SS view   FF block  FF view
=============  =====  ========  ========  ========  ========
Drain inputs   setup  311.21    313.31    439.95    442.24
Drain inputs   hold   65.28     64.07     28.47     26.67
drain_ready    setup  347.17    345.89    419.35    417.30
drain_ready    hold   113.43    115.89    54.64     56.82
wb_data        setup  241.43    239.74    366.19    364.12
wb_data        hold   134.98    137.62    67.22     69.35
wb_valid       setup  229.73    228.49    357.36    355.17
wb_valid       hold   220.01    222.61    109.50    111.54
wb_ready       setup  66.59     68.69     242.72    244.74
wb_ready       hold   88.99     83.19     39.48     34.63
APB inputs     setup  4296.43   4296.37   4609.86   4609.88
APB inputs     hold   48.69     49.84     19.65     20.20
APB outputs    setup  4654.85   4654.69   4806.49   4806.15
APB outputs    hold   128.09    129.31    64.50     65.28
=============  =====  ========  ========  ========  ========

No port reads more than 2.74 ps better in the model than in the block (``wb_data[15]`` hold at SS),
against the check's 5 ps. Some ports read worse, on the safe side: 13.38 ps at SS and 8.42 ps at FF
on the hold of ``drain_data[5]``, 13.16 ps at SS on the hold of ``apb_psel``, 8.08 ps at SS on the
setup of ``drain_data[6]`` and 5.81 ps on the hold of ``wb_ready``, against the check's 15 ps. Run 4
of release 1.3's record had read 15.68 ps there. The hand-off list ``drq_spares.csv`` has 768 rows,
one for each spare cell.

Bad cases
---------

Every bad case failed as it must (705 s in all): the own checks of release 1.0's final
layout, of the ECO and of the grade, release 1.3's own checks with the six spare check cases, the
floorplan checks, the view read-backs of the four releases and the footprint checks of releases 1.2
and 1.3. The spare check's cases printed:

.. code-block:: text

   FAIL: spare_g22_nand1 is missing
   Spare check (missing) fails on its bad input, as it must
   FAIL: output Y of spare_g22_nand0 is on net _00001_, which has 1 load
   Spare check (loaded) fails on its bad input, as it must
   FAIL: spare_g22_flop1 is on no scan chain
   Spare check (unchained) fails on its bad input, as it must
   FAIL: D of spare_g22_flop0 is on scan_chain2_34412, not on its scan input's signal (SI on _05502_)
   Spare check (data) fails on its bad input, as it must
   FAIL: spare_g22_flop0 is clocked from core_clk, not from lane3.accumulate as its band (lane pair 1, grid row 1) calls for
   Spare check (clock) fails on its bad input, as it must
   FAIL: point (320.98, 62.51) um of the standard-cell area is 31.47 um from the nearest complete group (g44), more than 25 um
   Spare check (moved) fails on its bad input, as it must

The moved case takes g47, the north-east corner group, away; only a group at the edge of the grid
leaves a point beyond 25 um when it goes, so the distance rule is a weak guard inside the grid.

The ``--release`` run
---------------------

``signoff run signoff/drq_spare.toml --release`` ran on the same checkout once ``make signoff`` had
written release 1.3's rows (918 s, 8 cores). The first start, beside ``make signoff``, was stopped
after 5 s, since its record check would have found no rows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

It passed with nothing open, and its record check found every main figure equal to
``runs/signoff.csv``. The mutant check counted 30 of 30 mutants and 18 of 20 in control logic by the
locked bench alone, with release 1.1's two survivors (107 and 109). The ``--release`` runs of
releases 1.0, 1.1 and 1.2 were not repeated: their final DEFs equal those of release 1.2's release
run, where they passed.

CI
--

CI (``.ci/run`` with an empty home folder and ``CI=true``) passed on a clean clone of 6cd02d4 in 765
s (12 min 45 s), with ``make signoff`` of the release run going on beside it on the same 15 cores.
Release 1.3's part, its lock and design checks, its flow through scan stitching with the floorplan
check, the spare check and their bad cases, equivalence and the early run, runs beside release 1.2's
part, and the mutant checks of releases 1.0 and 1.1 passed at the first start. A clean clone of
9a64597, whose test command is the same with the practice metal fix's rules added, passed ``.ci/run``
in 664 s (11 min 4 s) with nothing else running on the machine.

Pending list
------------

The release run kept ``signoff/pending``'s two ``tool:`` rows for the mutant check's start fault of
``signoff`` 1.6d. The check started cleanly in every run of this release: the whole sign-offs of
releases 1.0 and 1.1 and the CI runs above, each with the note "nothing fails under the pending row:
remove the row if its fault is mended". A pending row stands only for a miss that still fails, so the
rows were taken out after the release run. The installed command is still version 1.6d, whose fault
was seen twice, so a repeat of it now fails the test command; ``make ci`` keeps its second start,
which acts only on a ``tool:`` row.

Not run or not done
-------------------

- No metal-only fix was made on release 1.3's layout, so the plan's fix flow (R1, R5, R6) has not
  been exercised.
- Free tracks around each group on the routed layout were not measured; the congestion figure is
  global route demand (R10).
- No placement digest is committed for R7 beyond the final DEF's sha256.
