Release 1.1
===========

The release run took a clean checkout of commit f136ace into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and ran in turn ``make`` (449 s: release 1.0 from
synthesis to views, then release 1.1 from the patched copy to views), ``make signoff`` (2,418 s:
release 1.0's whole sign-off with ``--record``, its own checks and floorplan check, then the ECO's
whole sign-off with ``--record``, its own checks, floorplan check and equivalence), ``make
check-views``, ``make eco-check-views``, every bad case of the own checks and the view read-back of
both releases, and ``signoff run --release`` on both configurations.

Release 1.0 rebuilt to the same final DEF, byte for byte, as in the ECO's development runs, and its
sign-off wrote the same figures into ``runs/signoff.csv`` as release 1.0's release run did. The
ECO's final DEF is also the same as in the development runs (record *ECO of release 1.1*), so the
figures there hold for this layout. The rows of ``drq_eco`` in ``runs/signoff.csv`` come from this
run.

Later commits change scripts and make rules of the ECO without changing its result. e55f201 drops an
unused variable and a second name for one procedure from the ECO stage, and 2e52409 counts the scan
enable leaves' loads once; after each the stage wrote the same DEF and database. 877e814 and 25ee2f9
tidy the patch derivation, which then wrote the same patch file and report. 7658cd7 and the commit
after it serve both releases from one set of GDS, picture, view and equivalence rules with the same
commands: the ECO's GDS and views remade by them equal this run's, and both equivalence proofs were
run again and passed.

The whole sign-off of the ECO, in excerpt:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 494 s
           note: placement: frozen.except allows 88 changes
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 916 s
           note: not a full proof: 600 of 32016 compare points rest on 20000 random cycles (...)
   PASS  slack        36 of 36 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1073 s
           note: 32392 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 690, with no bound
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_rows_per_cycle=1 bench_latency_cycles=9 synth_cells=41980 die_area_um2=20939
   core_area_um2=19282 cell_area_um2=7808.5 wire_length_um=3.2137e+05 power_mw=90.473
   setup_slack_ns=0.056802 hold_slack_ns=0.009166 timed_endpoints=42704
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the end of release 1.0's:

.. code-block:: text

   figures: bench_rows_per_cycle=1 bench_latency_cycles=9 synth_cells=42006 die_area_um2=20939
   core_area_um2=19282 cell_area_um2=7777.8 wire_length_um=3.1816e+05 power_mw=90.467
   setup_slack_ns=0.057882 hold_slack_ns=0.008532 timed_endpoints=42512
   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the ECO printed:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs
   reset: no unknown outputs
   PASS: SLVT cells are 0.00% of the logic cells, within 35%
   PASS: utilization at the floorplan is 53.00%, within 1 point of 53%
   PASS: every loop group meets setup at the slow corner
   Scan chain 3: core_clk, 1243 flops
   Floorplan check: pass

and each bad case failed as it must. The equivalence checker proved the ECO netlist equal to the
patched RTL with ``scan_en`` at 0 (its log excerpt is in ``tools/``).

The ``--release`` runs:

.. code-block:: text

   signoff run signoff/drq_eco.toml --release   (1,183 s)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  frozen       5 of 5 items passed, 534 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/drq.toml --release       (1,172 s)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both pass with nothing open, and their record checks find every main figure equal to
``runs/signoff.csv``. The view read-backs of both releases passed (155 s and 169 s), and every bad
case failed as it must: the own checks of release 1.0 and of the ECO, the view read-backs of both,
release 1.0's floorplan check on a mirrored bank, swapped pins and a wider die, and the ECO's
floorplan check held to release 1.0's chain spread.

Not run here: CI, which passed on a clean clone of 0411cc3 with an empty home folder in 547 s (9 min
7 s), with the function checks of both releases. The commits after it change documents and the two
ECO scripts named above.
