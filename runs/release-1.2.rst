Release 1.2
===========

The release run took a clean checkout of commit 270757d into a new folder beside the locked
limits, with ``build/`` linked to an empty folder, and ran in turn ``make`` (750 s: release 1.0 from
synthesis to views, release 1.1 from the patched copy to views, and release 1.2 from synthesis to
views), ``make signoff`` (4,799 s: the whole sign-off of each release with ``--record``,
the own checks and the floorplan check on each final layout, and the equivalence of the ECO's and
the grade's final netlists), the view read-backs of the three releases, every bad case, and
``signoff run --release`` on the configurations. A CI run (``.ci/run`` on a clean clone of the same
commit, empty home folder) went on beside it for its first 18 minutes.

Layouts
-------

The three final DEFs, by sha256:

=========  ====================================================================  ==============================
Release    ``6_final.def`` (sha256)                                              Against
=========  ====================================================================  ==============================
1.0        aaa0e9a0d2dd2da085225a80e30e95050299ec851f909cf90be0f12794493b07      the same as built from 9e625fa
1.1        ed6587d7f163f82bf8bcdc028010cdfd70380adc0aba4cee38c938164cfffd66      the same as built from 9e625fa
1.2        4938d800342a4a31087cb25634e52009d7efafa3314fb2cd24ba17fdd4ab8128      the same as run 3 of the
                                                                                 grade's record
=========  ====================================================================  ==============================

Commit 9e625fa is the last before the grade's work, and the record of release 1.1 gives its layouts
of releases 1.0 and 1.1 as those of release 1.1's release run. The grade's changes to the
constraints, the floorplan script, the global route stage and the stage settings therefore left both
layouts as they were.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for all three configurations, and the own checks, the floorplan
checks and both equivalence proofs passed:

.. code-block:: text

   SIGNOFF PASS drq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The records of releases 1.0 and 1.1 in ``runs/signoff.csv`` came out unchanged, and the grade's rows
come from this run. The grade's whole sign-off, in excerpt:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  clocks       16 of 16 items passed, 1061 s
   PASS  sdc          23 of 23 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1454 s
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_rows_per_cycle=1 bench_latency_cycles=9 synth_cells=43137 die_area_um2=20939
   core_area_um2=19282 cell_area_um2=7729.5 wire_length_um=3.1949e+05 power_mw=101.22
   SIGNOFF PASS drq_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's slack at each corner, in ps:

=======  ===========  ==========  ===========  ==========
Corner   func setup   func hold   shift setup  shift hold
=======  ===========  ==========  ===========  ==========
SS       +33.9        +19.8       +658.7       +19.8
TT       +133.2       +12.9       +713.6       +12.9
FF       +174.0       +6.4        +743.0       +6.4
=======  ===========  ==========  ===========  ==========

Its mutant check caught 30 of 30 mutants and 18 of 20 in control logic with the benches of
``tests/bench``, and 17 of 20 by the locked bench alone, which is what a release run counts. The
survivors are release 1.1's two, equivalent at the ports (107 and 109). Mutant 93, which survived
the grade's first sign-off, is caught by ``tests/bench/drq_blocks_tb.sv``.

The own checks of the grade printed:

.. code-block:: text

   scan shift: all 9 chains pass
   reset: no unknown outputs
   reset: no unknown outputs
   PASS: SLVT cells are 3.81% of the logic cells, within 35%
   PASS: utilization at the floorplan is 53.61%, within 1 point of 53%
   PASS: every loop group meets setup at the slow corner
   Scan chain 0: core_clk, 1231 flops
   Scan chain 8: apb_clk, 308 flops
   Floorplan check: pass
   equivalence: EQUIVALENT (exit 0)

The view read-backs of the three releases passed (460 s), the grade's with its abstract held to
release 1.1's size and 446 pins, and its port slacks equal those in the integration notes. Every bad
case failed as it must (583 s): the own checks of release 1.0's final layout, of the ECO and of the
grade, the floorplan checks, the view read-backs of the three releases and the grade's footprint
check.

The ``--release`` run of the grade:

.. code-block:: text

   signoff run signoff/drq_1200.toml --release   (1,367 s)
   PASS  frozen       4 of 4 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 1352 s
           note: survivor 93 (control): drq_writeback.sv:57: u_writeback.skid_last stuck at 0
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run counts the locked bench alone, which leaves mutant 93 at 833.3 ps (17 of 20 control
mutants, against the bar of 14). The bench ``tests/bench/drq_blocks_tb.sv`` catches it in the whole
sign-off.

The ``--release`` runs of releases 1.1 and 1.0 on the same checkout:

.. code-block:: text

   signoff run signoff/drq_eco.toml --release   (1,210 s)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/drq.toml --release       (1,253 s)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All three pass with nothing open, and their record checks find every main figure equal to
``runs/signoff.csv``.

CI (``.ci/run`` with an empty home folder and ``CI=true``) passed on a clean clone of 270757d in 18
min 16 s and on a clean clone of 56ece71, whose code is the same, in 18 min 22 s, each with this
release run going on beside it.
