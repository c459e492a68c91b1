CI: the mutant check's start fault
==================================

What failed
-----------

CI on commit 3506827 (the last commit of release 1.1's work) failed after 71 s, in the first step of
the test command, the function checks of release 1.0:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        14 of 14 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 64 s
   ERROR mutants      0 of 1 items passed, 66 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=random,seed=1.sh: Text file busy
   SIGNOFF FAIL drq (not signed off): 4 passed; failed: mutants; not run: ...

No mutant was judged. The sign-off command's mutant check writes a short start script for each
bench run and starts it at once, while its other threads start further programs. A program started
in the moment that the script is open for writing holds it open until it runs its own image, and a
script that is still open for writing can't be started ("Text file busy", ETXTBSY). The project
writes neither the script nor the command that starts it. The same fault stopped a rehearsal of
release 1.0 (record *Release 1.0*, section Rehearsal). Every other run of the check in this
project's records passed, among them CI on 0411cc3 and 6a2aced and a clean-clone rehearsal of CI on
3506827 on this machine.

What changed (commit 674cb5f)
-----------------------------

- ``signoff/pending`` holds ``drq:mutants:run`` and ``drq_eco:mutants:run``, each with a reason that
  starts with ``tool:``. Such a row turns the check's error into an open item; while the check
  passes, the command prints a note that nothing fails under the row. A release run still fails on
  an open item.
- As the smallest check of the project's own, ``make ci`` reads the report of each function run with
  ``scripts/open_checks.py``, starts every check that was left open once more in a folder of its own
  (``build/signoff/ci-mutants``, ``build/signoff/eco-ci-mutants``), and fails unless that run's
  report gives the check the status pass. A missing or unreadable report, a missing check and an
  unknown status fail too. Since commit 818b532, only a check whose every miss lies under a
  ``tool:`` row is started again; one left open by another row stays open, as the command prints it.
- ``make ci-checks-bad`` copies the report of the function run with the mutant check set to open
  and its one item an error under a ``tool:`` row: the list of open checks must then be
  ``mutants``, and the same report must fail as the second run's. It fails as it must.
- Every sign-off run takes 8 cores (``-j 8``, ``SIGNOFF_JOBS`` in the Makefile) instead of all the
  machine's cores, so that runs repeat alike.

Runs
----

A clean clone of 674cb5f, run by ``.ci/run`` with an empty home folder and ``CI=true``, in a folder
without the locked limits beside it (so the lock check was not applicable), passed in 11 min 43 s
(the rehearsal of CI on 3506827, on all 15 cores, took 605 s). Both function runs passed their mutant
checks at the first start, with 30 of 30 and 18 of 20 as before, and printed the note for the
``tool:`` row:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 232 s
           note: nothing fails under the pending row drq:mutants:run in signoff 1.6d: remove the row if its fault is mended
   ...
   PASS  mutants      2 of 2 items passed, 239 s
           note: nothing fails under the pending row drq_eco:mutants:run in signoff 1.6d: remove the row if its fault is mended

The bad case failed as it must, and the floorplan check, its bad case, the equivalence of the
stitched netlist (EQUIVALENT) and the early sign-off run passed as before.

The path of a second start was run once by hand in that clone, with the bad case's report as the
first run's: the mutant check was started again in ``build/signoff/ci-mutants``, passed (30 of 30,
18 of 20, the same two survivors) and ``scripts/open_checks.py`` printed ``mutants: pass``.

With the rows in place and 8 cores, ``signoff run --release`` ran on the development build of
674cb5f (the layouts of release 1.0 and 1.1, whose final DEFs equal the release runs') for each
configuration in turn. Both passed with nothing open: ``drq`` SIGNOFF PASS with 29 checks in 22 min
36 s, ``drq_eco`` SIGNOFF PASS with 30 checks in 17 min 54 s, and in each the record check passed
19 of 19 items, so every recorded figure equals ``runs/signoff.csv``. The mutant checks passed at
the first start, with the note above.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1346 s
           note: nothing fails under the pending row drq:mutants:run in signoff 1.6d: remove the row if its fault is mended
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  mutants      2 of 2 items passed, 1064 s
           note: nothing fails under the pending row drq_eco:mutants:run in signoff 1.6d: remove the row if its fault is mended
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS drq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not done
--------

- The fault was not made to happen on purpose, so the second start has not yet been seen to follow
  a real start fault. It has only been run from a report set to open.
- A row keyed to the item ``run`` of the mutant check also covers the check's other errors that
  come under that item, for example a run that passes once and not the second time. Each of these
  still fails the test command unless the check passes at its second start, and every release run
  fails on it.

Rows taken out
--------------

In the work on release 1.3 the mutant check started cleanly in every run: the whole sign-offs of
releases 1.0 and 1.1 in release 1.3's release run (commit 6cd02d4) and the test command on clean
clones of 6cd02d4 and 9a64597, each time with the note that nothing fails under the pending row. A
pending row stands only for a miss that still fails, so both rows were taken out of
``signoff/pending``. The installed command is still 1.6d, so a repeat of the fault now fails the test
command, and the record above says how to read it.
With the rows out, ``signoff run --only lock,design,mutants`` passed on both configurations (30 of
30 mutants, 18 of 20 in control logic, the same survivors).
