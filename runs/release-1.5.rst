Release 1.5
===========

The release run took a clean checkout of commit 7c4953c into a new folder, with ``build/`` linked to
an empty folder and an empty home folder, and ran in turn ``make -j2 all`` (411 s: releases 1.0 to
1.5 from synthesis to views), ``make signoff`` (4,300 s: the whole sign-off of each of the six
releases with ``--record``, the own checks and the floorplan check on each final layout, and the
equivalence of the final netlists of releases 1.1 to 1.5), then ``signoff run
signoff/drq_power.toml --release`` (663 s) beside every bad case and the view read-backs of the
six releases, release 1.5's gate enable check and reports, and last the practice metal fix of release
1.3 and its bad case. A CI run (``.ci/run`` on a clean clone of the same commit, empty home folder,
``CI=true``) went on beside ``make signoff`` and passed in 762 s. Every step passed.

Layouts
-------

``make -j2 all`` rebuilt releases 1.0 to 1.4 to the final DEFs of release 1.4's release run, by
sha256, and release 1.5 to the layout of run 6 of the record *Release 1.5: power recovery*:

=========  ====================================================================  =========================
Release    ``6_final.def`` (sha256, first 16 digits)                             Against
=========  ====================================================================  =========================
1.0        aaa0e9a0d2dd2da0                                                      release 1.4's release run
1.1        ed6587d7f163f82b                                                      release 1.4's release run
1.2        4938d800342a4a31                                                      release 1.4's release run
1.3        9792881e4bb7eadf                                                      release 1.4's release run
1.4        ba2d866847a31af4                                                      release 1.4's release run
1.5        fae9e2370ac88de8                                                      run 6 of the development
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
come from this run. Release 1.5's sign-off, in excerpt:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 140 s
   PASS  frozen       4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  power        4 of 4 items passed, 364 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  rtl          7 of 7 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 532 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drq_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals, from the report:

.. code-block:: text

   logic_power_mw             17.668 (at most 20.8)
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
SS       +35.9 (+38.4)    +38.9 (+36.2)    +725.1 (+722.6)  +38.9 (+36.2)
TT       +187.2 (+176.0)  +22.0 (+20.6)    +796.0 (+791.1)  +22.0 (+20.6)
FF       +246.5 (+240.2)  +14.0 (+12.3)    +834.5 (+827.5)  +14.0 (+12.3)
=======  ===============  ===============  ===============  ===============

The worst setup path at SS runs from a gated register: lane 4's ``active_scale[3]`` (behind the
active-set gate) into the S4 product ``low_s5[40]``. At FF the worst setup is the clock-gating check
from ``wb_ready`` to the skid gate's enable (+246.5 ps), the port path that review V1 named. The worst
hold at SS and FF is the scan link from ``s7_last`` to ``s6_last`` in lane 3's requantizer. Clock
skew 34.7 ps, port skew 14.0 ps (at most 46.9), clock slew 27.5 ps.

Power and IR at the workload (``test=workload``, TT): 84.08 mW against release 1.4's 90.93 mW, of
which clock 4.36 (5.90), sequential 9.02 (14.03), combinational 4.29 (4.58) and macros 66.42 mW, so
``logic_power_mw`` is 17.67 mW against 24.51 mW, 27.9% less. Leakage 1.21 mW (1.22). The static drop
is 2.21% on ``VDD`` (15.5 mV) and 2.04% on ``VSS`` (14.3 mV) at lane pair 3's bank 0 macro. Size:
50,362 placed cells and 7,797.8 um2 of standard cells, 41,304 synthesized, 327,533 um of wire,
462,639 vias, no router violation, 0 DRC violations.

The ``--release`` run
---------------------

``signoff run signoff/drq_power.toml --release`` ran on the same checkout once ``make signoff`` had
written drq_power's rows (663 s, 8 cores):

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

Every bad case failed as it must (about 25 minutes in all, beside the ``--release`` run): the own
checks of the final layouts of releases 1.0 to 1.5, the floorplan checks, the view read-backs and
the footprint checks of the six releases, and release 1.5's gate enable check. Release 1.5's, in
excerpt:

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

The SLVT check's bad layout now counts RVT cells as logic cells (commit b8faaab); before that it
made only 21.5% of release 1.5's cells SLVT and the check passed on it, which a trial of the bad
cases in the work area showed.

Release 1.5's views read back within the check's bounds at both corners, at most 2.7 ps better than
the block (``wb_data`` hold at SS), and its abstract has release 1.1's size and 446 pins, as release
1.4's has. The gate enable check passed in all 17 runs of release 1.4's RTL. ``make
power-gates-finish`` and ``make power-groups`` on the release run gave the figures of the record
*Release 1.5: power recovery* (run 6) digit for digit, since the layout is the same. The practice
metal fix of release 1.3 still builds, and its bad case fails as it must.

The lockstep check of release 1.5's registers against release 1.4's (``make power-lockstep``) came
after this run, in commit ebf1fb7. It ran on the same patched sources in the work area: all 17 runs
compared 10,287 registers after every edge with no mismatch, and its bad case failed as it must.
