Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the 28 ps setup uncertainty, hold at the worst of SS and FF. Before the clock tree
the clocks are ideal, and before detailed routing the parasitics are estimated. Each record gives
the paths, the cause, the fix and the figures before and after. Area is the placed standard cells and
macros. ``signoff.csv`` holds the figures of the last whole sign-off run, written by its
``--record`` option, and the sign-off's record check compares later runs against it.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis and the choice of LANES, first run
     - before 8f50dbd
     - synthesis
     - -103.2
     - -7922
     - not run
     - not run
     - not run
     - not kept
   * - same, after the reset synchronizer change
     - 8f50dbd
     - synthesis
     - -2 (estimate)
     - not read
     - not run
     - not run
     - not run
     - 10,112.7
   * - Reset bypass at the crossings
     - 8f50dbd
     - detailed placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - First placement
     - 26dd010
     - detailed placement
     - +11.8
     - 0
     - not run
     - 40 edges (trial route)
     - not run
     - 11,252
   * - Clock tree and routing
     - 9c66ca6
     - GDS
     - +54.1
     - 0
     - +10.0
     - 0
     - 0
     - 12,108
   * - First full sign-off
     - 9c66ca6
     - sign-off (25 checks pass, gatesim, power, ir and record fail)
     - +54.1
     - 0
     - +10.0
     - 0
     - 0
     - 12,108
   * - Power grid and the final sign-off, M9 at 10.8 um
     - (working tree before f5813a0)
     - GDS, IR 3.43%
     - +47.8 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - not read
   * - Power grid and the final sign-off, M7 and M9 at 10.8 um
     - f5813a0
     - sign-off, SIGNOFF PASS
     - +35.2
     - 0
     - +9.0
     - 0
     - 0
     - 11,944 (8,141 cells, 3,803 macros)
   * - Hold cells, run 1: scan order by clock leaf, margins 5 and 2 ps
     - (working tree before 88672e5)
     - GDS
     - +38.2 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - 0 (router markers)
     - 11,873 (flow design area)
   * - Hold cells, run 2: run 1 with the hold delay cells
     - 88672e5
     - sign-off, record fails (figures moved)
     - +57.9
     - 0
     - +8.5
     - 0
     - 0
     - 11,581 (7,778 cells, 3,803 macros)
   * - Release 1.0, clean checkout
     - c1d497b
     - sign-off, SIGNOFF PASS, ``--release`` passes
     - +57.9
     - 0
     - +8.5
     - 0
     - 0
     - 11,581 (7,778 cells, 3,803 macros)
   * - ECO of release 1.1: ReLU on the routed block of release 1.0, round 3
     - 1c0a454
     - sign-off of the ECO, 29 checks pass, record fails (not yet recorded)
     - +56.8
     - 0
     - +9.2
     - 0
     - 0
     - 11,612 (7,809 cells, 3,803 macros)
   * - Release 1.1, clean checkout
     - f136ace
     - sign-off of both releases, SIGNOFF PASS, ``--release`` passes
     - +56.8
     - 0
     - +9.2
     - 0
     - 0
     - 11,612 (7,809 cells, 3,803 macros)
   * - CI: the mutant check's start fault, and release runs on 8 cores
     - 674cb5f
     - CI passes from a clean clone; ``--release`` of both releases, SIGNOFF PASS, figures equal the
       record (the columns give release 1.1's)
     - +56.8
     - 0
     - +9.2
     - 0
     - 0
     - 11,612 (7,809 cells, 3,803 macros)
   * - Release 1.2, run 1: the grade's first layout, synthesis at 833.3 ps, SLVT free to repair
     - (working tree before e1f799f)
     - detailed route; global route overflow, then filler and scan enable faults in the finish stage
     - +30.7 (flow)
     - 0
     - +9.9 (flow)
     - 1 track on 1 edge, then 0
     - 0 (router markers)
     - 11,603 (flow design area at global route)
   * - Release 1.2, trial: run 1 with LVT cells alone
     - f788f03 (trial settings)
     - global route
     - +15.4 (flow)
     - 0
     - +7.9 (flow)
     - 0
     - not run
     - 11,942 (flow design area)
   * - Release 1.2, run 2: repairs held to a fanout of 64
     - e1f799f
     - sign-off, 28 pass, frozen (west pins) and record fail
     - +34.2
     - 0
     - +8.1
     - 0
     - 0
     - 11,563 (7,760 cells, 3,803 macros)
   * - Release 1.2, run 3: west pins from release 1.0's floorplan
     - f788f03
     - sign-off, 29 pass, record open (no row yet)
     - +33.9
     - 0
     - +6.4
     - 0
     - 0
     - 11,533 (7,730 cells, 3,803 macros)
   * - Release 1.2, clean checkout
     - 270757d
     - sign-off of the three releases, SIGNOFF PASS; the grade's ``--release`` passes
     - +33.9
     - 0
     - +6.4
     - 0
     - 0
     - 11,533 (7,730 cells, 3,803 macros)
   * - Release 1.3, run 1: first spares stage
     - 5603ed5 (before)
     - detailed placement, DPL-0033 under the partial blockages; then global route
     - +28.2 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - not run
     - 11,788 (flow design area)
   * - Release 1.3, run 2: parameter macro's points moved up only
     - 5603ed5 (trial settings)
     - global route, one gcell edge over
     - not read
     - not read
     - not read
     - 1 track on 1 edge
     - not run
     - not read
   * - Release 1.3, run 3: hold margins of 12 ps
     - 5603ed5
     - trial sign-off, 29 pass, record open; the spare gates under ``[[allow]]`` fail structure
     - +38.7
     - 0
     - +13.8
     - 0
     - 0
     - 11,799 (flow design area at global route)
   * - Release 1.3, run 4: clocks by the review, spares kept off first stages
     - a2ec52d
     - sign-off, 29 pass, record open (no row yet); view read-back fails at SS by 0.68 ps
     - +38.7
     - 0
     - +12.3
     - 0
     - 0
     - 11,687 (7,884 cells, 3,803 macros)
   * - Release 1.3, run 5: port buffers kept through hold repair
     - 6cd02d4
     - views read back within bounds; release run
     - +32.6 (flow)
     - 0
     - +12.5 (flow)
     - 0
     - not run here
     - 11,758 (flow design area)
   * - Release 1.3, release run (record *Release 1.3*)
     - 6cd02d4
     - SIGNOFF PASS for the four releases, ``--release`` of release 1.3 passes, views and bad cases
     - +38.4
     - 0
     - +12.3
     - 0
     - 0
     - 11,706 (7,903 cells, 3,803 macros)
   * - Release 1.3, practice metal-only fix (record *Release 1.3: a practice metal-only fix*)
     - 6bdcfa1
     - sign-off of ``drq_spare_fix``: SIGNOFF PASS; 4 nets rewired on M1 to M4 alone, no cell moved
     - +38.4
     - 0
     - +12.3
     - not run (incremental route of 4 nets)
     - 0
     - 11,706 (7,903 cells, 3,803 macros)
   * - Flow procedures shared, rebuild from a clean clone (record *Release 1.3*)
     - c718055
     - ``make -j2 all``: the same final DEFs and GDS as the release run by sha256; own checks and
       ``make ci`` pass
     - +38.4 (release 1.3, unchanged)
     - 0
     - +12.3
     - 0
     - 0
     - 11,706 (the same layout)
   * - Release 1.4, run 1: first connections on 16 groups (record *Release 1.4: a metal-only fix on
       release 1.3*)
     - f18765e
     - pre-route proof INCONCLUSIVE until the used flops are renamed in a copy; routed, but 9 nets
       outside the list rerouted
     - +32.6 (flow)
     - 0
     - +12.5 (flow)
     - 0
     - 0
     - 11,706 (release 1.3's cells, none added)
   * - Release 1.4, run 2: other nets held while the fix routes
     - f18765e, 88935fb
     - sign-off, 29 pass, record open (no row yet); 116 nets rewired, all of the list; reach 36.42 um
     - +38.4
     - 0
     - +12.1
     - 0
     - 0
     - 11,706 (the same cells)
   * - Release 1.4, run 3: 9 groups
     - 0521f2a
     - sign-off, 29 pass, record open (no row yet); 110 nets rewired, all of the list; reach 22.15 um
     - +38.4
     - 0
     - +12.3
     - 0
     - 0
     - 11,706 (the same cells)
   * - Release 1.4, release run (record *Release 1.4*)
     - 894f5d1
     - SIGNOFF PASS for the five releases, ``--release`` of release 1.4 passes, views and bad cases
     - +38.4
     - 0
     - +12.3
     - 0
     - 0
     - 11,706 (7,903 cells, 3,803 macros, none added)
   * - Release 1.5, power report of release 1.4 by register group (record *Release 1.5: power
       recovery*)
     - 7714d47
     - report only: 24.51 mW, 5.63 mW on the clock pins of the groups that the gates serve
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,165.0 (release 1.4's synthesis with macros)
   * - Release 1.5, run 1: first layout with the gates
     - 9166734
     - GDS, sign-off power alone: 17.79 mW
     - +42.7 (flow)
     - 0
     - +14.3 (flow)
     - 0
     - 0
     - 9,984.6 (synthesis with macros)
   * - Release 1.5, runs 2 to 5: the swap stage (no RVT masters, supply pins, XOR2 arcs, fillers)
     - (working tree before 670856e)
     - swap or finish stage, each stopped or swapped nothing
     - +28.3 (flow)
     - 0
     - +14.3 (flow)
     - 0
     - not run
     - not read
   * - Release 1.5, run 6: 23,273 cells RVT
     - 670856e
     - sign-off, 29 pass, record open (no row yet); 17.67 mW
     - +35.9
     - 0
     - +14.0
     - 0
     - 0
     - 11,601 (7,798 cells, 3,803 macros)
   * - Release 1.5, trial: ``CTS_MAX_SKEW`` 15
     - 670856e (setting on the command line)
     - global route; 2,871 hold cells against run 6's 2,472
     - +31.7 (flow)
     - 0
     - +12.0 (flow)
     - 0
     - not run
     - not read
   * - Release 1.5, first release run (record *Release 1.5*): layout of run 6, not released
     - 7c4953c
     - SIGNOFF PASS for the six releases, ``--release`` of release 1.5 passes, views and bad cases;
       17.67 mW; 123 RVT cells left on paths under 60 ps, found afterwards
     - +35.9
     - 0
     - +14.0
     - 0
     - 0
     - 11,601 (7,798 cells, 3,803 macros)
   * - Release 1.5, run 7: swapped cells put back by the slack through each
     - edda00e
     - sign-off, SIGNOFF PASS (30 checks); 22,343 RVT cells, worst path through one +66.2 ps (flow);
       17.68 mW
     - +36.0
     - 0
     - +14.0
     - 0
     - 0
     - 11,601 (7,798 cells, 3,803 macros)
   * - Release 1.5, release run (record *Release 1.5*)
     - a821076
     - SIGNOFF PASS for the six releases, ``--release`` of release 1.5 passes, release 1.5's views,
       bad cases, gate enable and lockstep checks; 17.68 mW
     - +36.0
     - 0
     - +14.0
     - 0
     - 0
     - 11,601 (7,798 cells, 3,803 macros)
   * - Release 1.6, run 1: trial to global route at 323.136 x 55.08 um (record *Release 1.6: area
       recovery*), then to the final layout
     - (working tree before c9557b5)
     - final layout; M6 over pairs 0 to 2 full in 38.6 to 44.7% of gcells; 3,193 hold cells
     - +36.3 (flow)
     - 0
     - +13.9 (flow)
     - 0
     - 0
     - not read
   * - Release 1.6, run 2: scan order by clock gate
     - (working tree before c9557b5)
     - global route, stopped: 3 gcell edges over at the banks 0 of pairs 0 and 2
     - not read
     - not read
     - not read
     - 3 edges
     - not run
     - not read
   * - Release 1.6, fix 1a: macro clock buffers fed one tree level higher
     - (working tree before c9557b5)
     - clock tree, stopped: an unclocked macro pin and 1,096 unconstrained endpoints
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - Release 1.6, run 3: BUFx12f macro clock buffers
     - (working tree before c9557b5)
     - global route, stopped: 1 gcell edge over on M6 at pair 0's bank 0
     - +28.9 (flow, tree)
     - 0
     - +12.1 (flow, tree)
     - 1 edge
     - not run
     - not read
   * - Release 1.6, runs 4 and 5: word register region above the pairs' height; threshold voltage
       trial
     - c9557b5
     - final layout, sign-off power alone 17.80 mW; swap saves 0.184 mW
     - +22.2 (flow)
     - 0
     - +14.3 (flow)
     - 0
     - 0
     - not read
   * - Release 1.6, run 6: swap on
     - (working tree before b3c33e9)
     - sign-off, 29 pass, record open (no row yet); 17.62 mW; views check fails at SS (17.95 ps)
     - +28.0
     - 0
     - +14.1
     - 0
     - 0
     - not read
   * - Release 1.6, run 7: no delay cell ahead of a port buffer
     - b3c33e9
     - sign-off, SIGNOFF PASS (29 checks); 17.63 mW; views check fails at SS (18.09 ps)
     - +28.7
     - 0
     - +14.1
     - 0
     - 0
     - 11,588 (7,785 cells, 3,803 macros)
   * - Release 1.6, first release run (record *Release 1.6*)
     - 2472424
     - SIGNOFF PASS for the seven releases, ``--release`` of release 1.6 passes, bad cases of all
       seven; 17.63 mW, die 17,798 um2; release 1.6's views check fails at SS (18.09 ps); CI of
       the commit fails at release 1.6's floorplan check (reference layout not built), so the run
       was repeated
     - +28.7
     - 0
     - +14.1
     - 0
     - 0
     - 11,588 (7,785 cells, 3,803 macros)
   * - Release 1.6, release run (record *Release 1.6*)
     - 7f1d77e
     - SIGNOFF PASS for the seven releases, ``--release`` of release 1.6 passes, bad cases of all
       seven; the same seven DEFs and figures as the first release run; 17.63 mW, die 17,798 um2;
       release 1.6's views check fails at SS (18.09 ps)
     - +28.7
     - 0
     - +14.1
     - 0
     - 0
     - 11,588 (7,785 cells, 3,803 macros)
   * - Release 1.6, probes of the views gap and the hold classes (record *Release 1.6: area
       recovery*)
     - 40dba83
     - no new layout: release 1.6's layout rebuilt by ``make all`` (DEF ee5f32f6) and timed by hand
       in both timers; the views gap's cause named (the data bit of lanes 0 and 1 on two inputs of
       one AO32, taken as switching together by the model writer's timer); the hold classes' causes
       not found, the drain inputs' growth placed at the global route stage's hold repair in lanes 1
       to 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
