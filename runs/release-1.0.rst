Release 1.0
===========

The release run took a clean checkout of commit c1d497b into a new folder, with ``build/`` linked
to an empty folder, and ran in turn ``make`` (271 s), ``make views`` (4 s, since ``make`` had built
them), ``make signoff`` (984 s: the whole sign-off with ``--record``, the own checks and the
floorplan check of the finished layout), ``make check-views`` (109 s), ``make own-checks-bad``,
``make check-views-bad``, ``make check-floorplan-bad CHECK_STAGE=finish`` and
``signoff run signoff/drq.toml --release``. The whole sign-off's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_traffic_start_ns=2589.8 bench_traffic_end_ns=5574.5 bench_rows_per_cycle=1
   bench_latency_cycles=9 synth_cells=42006 die_area_um2=20939 core_area_um2=19282
   cell_area_um2=7777.8 wire_length_um=3.1816e+05 power_mw=90.467 period_ns=0.9375
   setup_slack_ns=0.057882 hold_slack_ns=0.008532 timed_endpoints=42512 exceptions=10
   excepted_endpoints=1220 max_delays_ns=0.9375
   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``runs/signoff.csv`` that this run wrote equals the committed one, which came from the rehearsal
below. The own checks printed:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: utilization at the floorplan is 53.00%, within 1 point of 53%
   PASS: every loop group meets setup at the slow corner
   Floorplan check: pass
   PASS: the slow view reads at most 5.0 ps better and 15.0 ps worse than the block in every port group
   PASS: the fast view reads at most 5.0 ps better and 15.0 ps worse than the block in every port group
   PASS: the abstract and the GDS agree with the routed DEF (444 signal pins)

and each bad case failed as it must. The layout is the same as that of run 2 (record *Hold cells*)
to the last shape, and every sign-off figure but the bench's run time equals run 2's.

The ``--release`` run (792 s) passed with nothing open, and its record check found every main
figure equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 379 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run here: CI, which passed on a clean clone of 65389bf (478 s, with the rehearsal's sign-off
running beside it); the commits after it change documents only.

Rehearsal
---------

A first clean checkout (commit 0240cc3, in a folder without the locked limits beside it, so the
lock check was not applicable) gave SIGNOFF PASS on ``make signoff`` and wrote the
``runs/signoff.csv`` that is committed. Its ``--release`` run, started while CI ran in another
clone, failed on one check, not on the design:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 148 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=credits.sh: Text file busy
   SIGNOFF FAIL drq (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off command could not start one bench run, because the script that it had just written was
still open for writing. The same mutant runs passed in every other whole run. The release run above
ran with nothing else on the machine.
