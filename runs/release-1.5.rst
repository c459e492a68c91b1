Release 1.5
===========

Release 1.5 had two release runs. The first, of commit 7c4953c, passed every step, but a reading of
the change afterwards found that its swap stage had left 123 RVT cells on paths under the plan's 60
ps floor (section The first release run). The stage was mended, and the second release run, of
commit a821076, gives the release and the figures below.

The release run took a clean checkout of commit a821076 into a new folder, with ``build/`` linked to
an empty folder and an empty home folder, and ran in turn ``make -j2 all`` (424 s: releases 1.0 to
1.5 from synthesis to views), ``make signoff`` (4,630 s: the whole sign-off of each of the six
releases with ``--record``, the own checks and the floorplan check on each final layout, and the
equivalence of the final netlists of releases 1.1 to 1.5), then ``signoff run
signoff/drq_power.toml --release`` (743 s). Release 1.5's bad cases, view read-backs, gate
enable and lockstep checks and reports ran beside ``make signoff``. The bad cases and view read-backs
of releases 1.0 to 1.4 and the practice metal fix were not run again: their layouts, checks and
cases are those of the first release run, which passed them all. A CI run (``.ci/run`` on a clean
clone of the same commit, empty home folder, ``CI=true``) went on beside ``make all`` and ``make
signoff`` and passed in 854 s. Every step passed.

Layouts
-------

``make -j2 all`` rebuilt releases 1.0 to 1.4 to the final DEFs of release 1.4's release run, by
sha256, and release 1.5 to the layout of run 7 of the record *Release 1.5: power recovery*:

=========  ====================================================================  =========================
Release    ``6_final.def`` (sha256, first 16 digits)                             Against
=========  ====================================================================  =========================
1.0        aaa0e9a0d2dd2da0                                                      release 1.4's release run
1.1        ed6587d7f163f82b                                                      release 1.4's release run
1.2        4938d800342a4a31                                                      release 1.4's release run
1.3        9792881e4bb7eadf                                                      release 1.4's release run
1.4        ba2d866847a31af4                                                      release 1.4's release run
1.5        79244779fb43dd09                                                      run 7 of the development
                                                                                 record
=========  ====================================================================  =========================

Release 1.5's global route converged to no overflow in its first route. The incremental route of
the repairs then left 2 gcell edges over capacity by 2 tracks (the printed figure, with free tracks
on both), so the stage routed the whole layout again in the first route's rounds, which left none,
and detailed routing started from that route and ended with 0 violations. Releases 1.0 to 1.4 print
0 edges after the incremental route, as before.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for the six configurations:

.. code-block:: text

   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of releases 1.0 to 1.4 in ``runs/signoff.csv`` came out unchanged, and drq_power's 18 rows
come from this run (three of them moved from the first run's: ``logic_power_mw`` 17.6684 to 17.6773,
``power_mw`` 84.0834 to 84.0923, ``setup_slack_ns`` 0.035926 to 0.035978). Release 1.5's sign-off, in excerpt:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 183 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  bench        16 of 16 items passed, 419 s
   PASS  power        4 of 4 items passed, 608 s
   PASS  rtl          7 of 7 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 686 s
   PASS  ir           2 of 2 items passed, 709 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drq_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals, from the report:

.. code-block:: text

   logic_power_mw             17.677 (at most 20.8)
   hold_slack_func_FF_ns      0.014008 (at least 0.0092)
   hold_slack_shift_FF_ns     0.014008 (at least 0.0092)
   bench_rows_per_cycle       1 (at least 1)
   bench_latency_cycles       9 (at least 9, at most 9)
   die_area_um2               20939 (at most 20940)

The frozen check found 0 changes of the outline, the pins, the pin order and M9 against release
1.0's final DEF. The sign-off's equiv check proved all 10,170 registers of the final netlist equal
to the synthesized netlist's, and the rtl check proved 9,570 of them against the RTL and left 600
compare points of the requantizer to 64 random runs of 20,000 cycles, as in the earlier releases.
The project's equivalence checker (``make power-equiv``, run by ``make signoff``) proved the final
netlist equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT. The crossing check passed with
the command copy now qualified by its gates' enable.

The mutant check counted 29 of 30 and 19 of 20 in control logic (bars 85% and 70%) and proved one
more mutant equivalent itself. Both survivors lie in the new gates' logic and are equivalent at the
ports (design review, V8): survivor 3, lane 6's read gate with its beat compare inverted, and
survivor 106, lane 4's active-set select stuck at 1 behind its gate.

Slack at each corner, in ps, with release 1.4 in brackets:

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +36.0 (+38.4)    +38.9 (+36.2)    +725.1 (+722.6)  +38.9 (+36.2)
TT       +187.2 (+176.0)  +22.0 (+20.6)    +796.0 (+791.1)  +22.0 (+20.6)
FF       +246.5 (+240.2)  +14.0 (+12.3)    +834.5 (+827.5)  +14.0 (+12.3)
=======  ===============  ===============  ===============  ===============

The worst setup path at SS runs from a gated register: lane 4's ``active_scale[3]`` (behind the
active-set gate) into the S4 product ``low_s5[40]``. At FF the worst setup is the clock-gating check
from ``wb_ready`` to the skid gate's enable (+246.5 ps), the port path that review V1 named. The worst
hold at SS and FF is the scan link from ``s7_last`` to ``s6_last`` in lane 3's requantizer. Clock
skew 34.7 ps, port skew 14.0 ps (at most 46.9), clock slew 27.5 ps.

Power and IR at the workload (``test=workload``, TT): 84.09 mW against release 1.4's 90.93 mW, of
which clock 4.36 (5.90), sequential 9.02 (14.03), combinational 4.30 (4.58) and macros 66.42 mW, so
``logic_power_mw`` is 17.68 mW against 24.51 mW, 27.9% less. Leakage 1.21 mW (1.22). The static drop
is 2.21% on ``VDD`` (15.5 mV) and 2.04% on ``VSS`` (14.3 mV) at lane pair 3's bank 0 macro. Size:
50,362 placed cells and 7,797.8 um2 of standard cells, 41,304 synthesized, 327,533 um of wire,
462,639 vias, no router violation, 0 DRC violations.

The ``--release`` run
---------------------

``signoff run signoff/drq_power.toml --release`` ran on the same checkout once ``make signoff`` had
written drq_power's rows (743 s, 8 cores):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drq_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

It passed with nothing open. The ``--release`` runs of releases 1.0 to 1.4 were not repeated: their
final DEFs equal those of release 1.4's release run, where release 1.4's passed, and those of the
earlier release runs, where the others passed.

Own checks
----------

``make power-final-checks`` (run by ``make signoff``) passed on release 1.5's final layout, in
excerpt:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs                     (RTL)
   reset: no unknown outputs                     (final netlist)
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: utilization at the floorplan is 52.76%, within 1 point of 53%
   PASS: every loop group meets setup at the slow corner          (worst lane 6, +37.6 ps)
   PASS: all 48 groups are complete, each of its 16 kinds with its master and FIXED
   PASS: every input of the 624 spare gates is on its group's tie net and every gate output is open
   PASS: every one of the 96 spare flops has D on its own scan input (7 through buffers or hold cells), is in a chain and on its band's clock
   PASS: every one of 54803 points of the standard-cell area is within 25 um of a complete group (worst 17.78 um at (61.53, 38.20) um, g11)
   Floorplan check: pass

The scan chains hold 1,244 or 1,245 flops in each core chain and 311 in chain 8. Every gate is open
while ``scan_en`` is high, and the shift check passes on every chain of the final netlist.

Bad cases, views and reports
----------------------------

Every bad case of release 1.5 failed as it must (about 4 minutes, beside ``make signoff``): the own
checks of its final layout, its floorplan check, its view read-back and footprint checks, and its
gate enable and lockstep checks. In excerpt:

.. code-block:: text

   Scan shift check fails on its bad input, as it must
   Reset check fails on its bad input, as it must
   FAIL: SLVT cells are 40.00% of the logic cells, above 35%
   SLVT check fails on its bad input, as it must
   FAIL: utilization at the floorplan is 55.75%, not within 1 point of 53%
   Utilization check fails on its bad input, as it must
   FAIL: 1 of 8 loop groups miss setup at the slow corner
   Loop group check fails on its bad input, as it must
   Spare check (missing), (loaded), (unchained), (clock), (data), (moved) fail on their bad inputs, as they must
   Floorplan check fails on the bad layout, as it must
   Timing read-back of the views fails on its bad input, as it must
   Abstract check fails on its bad input, as it must
   Footprint check fails on its bad input, as it must
   GATE ENABLE FAIL: next parameter set of drq_tb.dut.g_lane[0].u_lane.u_requantize changed with its enable low, on the edge at 2525.565 ns (core cycle 2693)
   Gate enable check fails on its bad input, as it must
   LOCKSTEP MISMATCH: g_lane[0].u_lane.u_requantize.active_bias is xxxxxxxx in release 1.5 and 55d in release 1.4, after the core_clk edge at 2525.565 ns (edge 2693)
   Lockstep check fails on its bad input, as it must

The SLVT check's bad layout now counts RVT cells as logic cells (commit b8faaab); before that it
made only 21.5% of release 1.5's cells SLVT and the check passed on it, which a trial of the bad
cases in the work area showed.

Release 1.5's views read back within the check's bounds at both corners, at most 2.7 ps better than
the block (``wb_data`` hold at SS), and its abstract has release 1.1's size and 446 pins, as release
1.4's has. The gate enable check passed in all 17 runs of release 1.4's RTL, and the lockstep check
compared all 10,287 registers and every output of release 1.4's and release 1.5's RTL after every
edge of the same 17 runs, with no mismatch. ``make power-gates-finish`` and ``make power-groups`` on
the release run gave the figures of the record *Release 1.5: power recovery* (run 7) digit for
digit, since the layout is the same.

The first release run
---------------------

The first release run took a clean checkout of commit 7c4953c the same way: ``make -j2 all`` (411
s), ``make signoff`` (4,300 s, SIGNOFF PASS for the six releases), ``signoff run
signoff/drq_power.toml --release`` (663 s, 30 passed, record 20 of 20), every bad case and view
read-back of the six releases (about 25 minutes), the practice metal fix of release 1.3 and its bad
case, and CI beside it (762 s). Every step passed. Its release 1.5 layout was run 6 (``6_final.def``
fae9e2370ac88de8), with 17.67 mW, +35.9 ps setup at SS and +14.0 ps hold at FF.

A reading of the change after that run found the fault that the swap stage's report had hidden: the
stage put back only the swapped cells on the worst path of each endpoint under its floor, so a
swapped cell on another path into such an endpoint stayed. Run 6's layout kept 123 RVT cells on
paths under 60 ps at SS in the flow's final timing, the worst at +36.6 ps (``_60884_``), against the
plan's rule that no swap leaves a path under 60 ps. The sign-off reads only each corner's worst
path, which no swapped cell was on, so it did not see them. Commit edda00e puts back every swapped
cell whose own worst path is under the floor, and the second release run above holds its layout.
The lockstep check (commit ebf1fb7) and the merge of release 1.5's bench test into
``drq_relu_cases_tb`` (commit f29fe87) also came between the two runs; the function checks of
releases 1.1 to 1.4 passed on the merged bench in the work area before the second run, and in it.
