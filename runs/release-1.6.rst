Release 1.6
===========

The release run took a clean checkout of commit 7f1d77e into a new folder, with ``build/`` linked
to an empty folder and an empty home folder, and ran in turn ``make -j2 all`` (508 s: releases
1.0 to 1.6 from synthesis to views), ``make signoff`` (5,275 s: the whole sign-off of each of
the seven releases with ``--record``, the own checks and the floorplan check on each final layout,
and the equivalence of the final netlists of releases 1.1 to 1.6), then ``signoff run
signoff/drq_area.toml --release`` (665 s). Once ``make signoff`` had ended, the bad cases and
view read-backs of all seven releases, the practice metal fix and its bad case, release 1.5's gate
enable and lockstep checks and their bad cases, and release 1.6's gate report and threshold voltage
trial ran one after another beside the ``--release`` run. Every step passed but one: release 1.6's
view read-back fails at SS, as in the development runs (section Views).

First release run
-----------------

A first release run, of commit 2472424, ran the same steps (``make -j2 all`` 584 s, ``make
signoff`` 5,745 s, ``--release`` 599 s) and gave the same seven final DEFs, SIGNOFF PASS for the
seven releases, a passing ``--release`` run and the same figures and misses as below. CI of that
commit on a clean clone then stopped after 783 s at release 1.6's floorplan check, which reads
release 1.0's final DEF: CI builds release 1.0 only to scan stitching, and release 1.6's make rule
did not ask for release 1.0's final layout and abstract. Commit 7f1d77e adds them to that rule and
changes nothing else, and the whole release run was repeated on it.

Layouts
-------

``make -j2 all`` rebuilt releases 1.0 to 1.5 to the final DEFs of release 1.5's release run, by
sha256, and release 1.6 to the layout of run 7 of the record *Release 1.6: area recovery*:

=========  ====================================================================  =========================
Release    ``6_final.def`` (sha256, first 16 digits)                             Against
=========  ====================================================================  =========================
1.0        aaa0e9a0d2dd2da0                                                      release 1.5's release run
1.1        ed6587d7f163f82b                                                      release 1.5's release run
1.2        4938d800342a4a31                                                      release 1.5's release run
1.3        9792881e4bb7eadf                                                      release 1.5's release run
1.4        ba2d866847a31af4                                                      release 1.5's release run
1.5        79244779fb43dd09                                                      release 1.5's release run
1.6        ee5f32f602403e7f                                                      run 7 of the development
                                                                                 record
=========  ====================================================================  =========================

Release 1.6's first global route converged to no overflow, and the repairs' incremental route
left none (0 gcell edges printed), so detailed routing started from it and ended with 0
violations.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for the seven configurations:

.. code-block:: text

   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_area: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of ``runs/signoff.csv`` came out unchanged, drq_area's among them, which the development
sign-off of the same layout had written. The equivalence checker proved the final netlists of
releases 1.1 to 1.6 equal to their patched RTL with ``scan_en`` at 0 (six times EQUIVALENT).

The ``--release`` run of release 1.6, in excerpt:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 147 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  power        4 of 4 items passed, 566 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drq_area: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals, from the report:

.. code-block:: text

   die_area_um2               17798 (at most 17800)
   logic_power_mw             17.629 (at most 18.6)
   hold_slack_func_FF_ns      0.014133 (at least 0.0092)
   hold_slack_shift_FF_ns     0.014133 (at least 0.0092)
   bench_rows_per_cycle       1 (at least 1)
   bench_latency_cycles       9 (at least 9, at most 9)

The frozen check kept only the edge and order of every pin against release 1.0's final DEF and
found them unchanged. Slack at each corner, in ps, with release 1.5 in brackets:

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +28.7 (+36.0)    +38.1 (+38.9)    +728.9 (+725.1)  +38.1 (+38.9)
TT       +177.6 (+187.2)  +22.2 (+22.0)    +798.8 (+796.0)  +22.2 (+22.0)
FF       +241.1 (+246.5)  +14.1 (+14.0)    +836.5 (+834.5)  +14.1 (+14.0)
=======  ===============  ===============  ===============  ===============

Clock skew 29.9 ps, port skew 16.9 ps (at most 46.9), clock slew 23.7 ps. Power and IR at the
workload (``test=workload``, TT): 84.03 mW (release 1.5: 84.09), of which clock 4.35 (4.36),
sequential 9.02 (9.02), combinational 4.26 (4.30) and macros 66.41 mW, so ``logic_power_mw`` is
17.63 mW against 17.68. Leakage 1.21 mW. The static drop is 2.22% on ``VDD`` (15.5 mV) and 2.04% on
``VSS`` (14.3 mV) at lane pair 3's bank 0 macro. Size: die 17,798 um2, core 16,183 um2, 50,220
placed cells and 7,784.7 um2 of standard cells (72.0% of the core with the macros), 41,304
synthesized, 309,070 um of wire, 462,714 vias, no router violation, 0 DRC violations. The mutant
check counted 29 of 30 and 19 of 20 in control logic, with release 1.5's two survivors.

Own checks
----------

``make area-final-checks`` (run by ``make signoff``) passed on release 1.6's final layout, in
excerpt:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: utilization at the floorplan is 62.86%, within 1 point of 62.9%
   PASS: every loop group meets setup at the slow corner
   PASS: all 48 groups are complete, each of its 16 kinds with its master and FIXED
   PASS: every one of 43283 points of the standard-cell area is within 25 um of a complete group (worst 14.31 um at (27.15, 52.78) um, g05)
   Floorplan check: pass

Of the 50,220 placed cells 28,421 are LVT (56.6%), 21,799 RVT (43.4%) and none SLVT.

Bad cases, views and reports
----------------------------

Every bad case of the seven releases failed as it must: the own checks of each final layout, the
floorplan checks, the view read-back and footprint or pin reference checks, the practice metal
fix's check, and release 1.5's gate enable and lockstep checks. Release 1.6's, in excerpt:

.. code-block:: text

   FAIL: utilization at the floorplan is 75.54%, not within 1 point of 62.9%
   Utilization check fails on its bad input, as it must
   Spare check (missing), (loaded), (unchained), (data), (clock), (moved) fail on their bad inputs, as they must
   Floorplan check fails on the bad layout, as it must
   Floorplan check fails on the layout with a drain pin moved, as it must
   Floorplan check fails against a wider channel than the layout's, as it must
   Timing read-back of the views fails on its bad input, as it must
   Abstract check fails on its bad input, as it must
   Pin reference check fails on its bad input, as it must

The views of releases 1.0 to 1.5 read back within the check's bounds at both corners, as in their
release runs. ``make area-check-views`` stopped at SS, before its FF and abstract parts, so these
ran afterwards on the same build as ``make area-check-views-timing-fast`` and ``make
area-check-views-abstract``. Release 1.6's views read back at FF and on the abstract, whose 444
signal pins (446 with the supplies) are release 1.0's on their edges at the new size, and fail at
SS:

.. code-block:: text

   FAIL: drain_inputs hold: the view reads 18.09 ps worse than the block at drain_data[1] and -1.31 ps on the group's worst slack, beyond 15.0 ps
   PASS: the fast view reads at most 5.0 ps better and 15.0 ps worse than the block in every port group
   PASS: the abstract and the GDS agree with the routed DEF (444 signal pins)

The gap is on the safe side, in lanes 0 and 1 only. Its cause was not found when this record was
written; a later probe named it (record *Release 1.6: area recovery*, section Views): in those lanes
the data bit drives two inputs of one AO32, and the layout tool, which writes the model, times the
two as switching together where OpenROAD, which times the block, takes each alone. It stays open,
with the check unchanged.

``make power-gates-finish GATES_FLOW_DIR=build/area/flow`` gave run 7's figures digit for digit
(2,799 hold cells, 968 tree buffers, gated registers 6.0 ps and 4.1 ps before the ungated mean at
SS and FF), and ``make area-vt-trial`` gave the development run's figures:

.. code-block:: text

   Logic power without the swap 17.811 mW, with it 17.629 mW, saving 0.182 mW; keep the swap

CI
--

A clean clone of commit 7f1d77e passed ``.ci/run`` with an empty home folder in 984 s (16 min
24 s), started just before this release run and so beside its ``make all`` and ``make signoff``.
It ran release 1.6's lock check, its flow through scan stitching with the floorplan, pin,
utilization and spare checks and their bad cases (62.86% against 62.9%; 75.54% on the bad
floorplan), its equivalence and its early sign-off run. The ``BENCH FAIL`` and lockstep mismatch
lines in its log are those of the lockstep check's bad case, which must fail. A clean clone of
commit 1290988, which changes only documents after 7f1d77e, passed in 929 s (15 min 29 s) with
nothing else running.

Later, on another machine (15 cores of a 2.00 GHz Xeon), clean clones passed
``.ci/run`` in 2,627 s (43 min 47 s, commit efbbd94, beside hand probes of the layout for its first
12 minutes) and 2,339 s (38 min 59 s, commit 3849bc1, with nothing else running). Both commits
change only documents and a comment in the views check after 7f1d77e. That misses the 20-minute
aim; why the run took so much longer on that machine was not traced.

On a third machine (15 cores of an AMD EPYC), a clean clone of commit 9f41403, whose changes after
7f1d77e are documents only, passed ``.ci/run`` with an empty home folder in 646 s (10 min 46 s)
with nothing else running. The same test command therefore takes between 11 and 39 minutes with the
machine.
