Release 1.4: a metal-only fix on release 1.3
=============================================

Release 1.4 adds STATUS bit 2 ``clipped`` and ID 0x4452_5102 to release 1.3's routed layout by
metal only (DRQ slice plan, section A metal-only fix on release 1.3). Every run below starts from
release 1.3's final database, rebuilt in the work area to the final DEF of release 1.3's release run
(9792881e...), and writes under ``build/metal``. The release run is the record *Release 1.4*.

Run 1: first connections, 16 groups (f18765e)
---------------------------------------------

The first connection list took 50 gates and 9 flops of 16 groups: the lane decisions and the chain
as built, with the repeaters in groups of their own (g41, g14 on the chain, g32, g26, g20 and g11 on
the write enable) and the second ID bit in g05. The connection stage made 177 connections on 59
cells, with 47 new nets and 116 nets whose pins changed.

The proof of the connected netlist against the patched RTL came out INCONCLUSIVE (exit 2):

.. code-block:: text

   diagnosis: registers without partner (none found): golden _3705_[0], golden _3728_[0], ... and 101 more
   ladder: budget-exhausted: 1 compare points are not decided: _3704_[2]@1
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``_3705_`` is ``u_command.clipped`` and ``_3704_`` is ``u_command.cmd_rdata``. The checker pairs
registers by name, and the used flops keep their spare names. A trial with a guide netlist among the
hints, in which the nine flops carried their registers' names, gave the same verdict, and a trial in
mode reset with both resets named was stopped after 4 minutes without an answer. The same proof on a
copy of the netlist in which only the nine instances are renamed passed (EQUIVALENT, 50 s), and
``eco/rename_registers.py`` now writes that copy for both proofs of release 1.4.

The first route kept every other wire of the database as it was and routed the 116 nets: the
incremental global route left no overflow, and detailed routing went from 9 to 4 to 0 violations.
The metal-fix check with the connection list then failed:

.. code-block:: text

   Nets outside the list: 0 with other pins, 9 with other wiring, changed shapes by layer: M1 4, M2 33, M3 27, M4 4, M5 13, M6 13, M7 8, V1 4, V2 14, V3 2, V5 4, V6 4
     outside the list: _10243_, shapes M5 6, M6 6, M7 4, V5 2, V6 2
   FAIL: 9 nets outside the connection list rerouted, such as _10243_ on M5, M6, M7, V5, V6

The router had moved nine neighbours to clear its first violations. The fix stage now holds every
other net as a special net while it routes, with its wire's shapes as special wires, and attaches
the net's own wire again afterwards (``hold_nets``, ``release_nets`` in ``flow/connections.tcl``).

Run 2: other nets held (f18765e, then the detailed-route procedure of 88935fb)
-------------------------------------------------------------------------------

With 52,729 nets held, detailed routing went from 16 to 4 to 3 to 1 to 0 violations, and the
stage then stopped in the placement check (DPL-0033, "Blocked layers check failed"): the held nets'
special wires lie over the cells. The nets are now released as soon as the router is done, before
the checks of the routed layout, through the new script argument of ``route_and_check``. The rerun
passed, and the metal-fix check found 116 nets rewired, all of them of the list, and no other
change.

Its whole sign-off (``signoff/drq_metal.toml``, 16 min 25 s) passed 29 checks and failed only the
record check, for want of rows: setup +38.4 ps at SS, hold +12.1 ps at FF, frozen with 0 cells
added, moved, removed or resized and 116 nets rerouted, power 90.93 mW. The spare check with the
connection list, run on this layout, reported reach as a figure: the worst point of the standard
cell area was 36.42 um from a complete unused group, and 5,423 of 54,803 points lay beyond 25 um.
The review of the release (design review, F1) had found the same: 13 of the 16 north-row groups were
used, and a top-edge point is at least 30.24 um from any group of rows 0 and 1.

Run 3: 9 groups (0521f2a)
-------------------------

The repeaters now come from the groups that the chain already uses (g44 and g17 on the chain, g29,
g23 and g17's two inverters on the write enable), lane 7 from g44 so that g47 stays whole for the
north-east corner, and the second ID bit from g08's AOI22 and NAND2. The list holds 182 connections
on 48 gates, 9 flops and the D pins of 3 registers. Every tapped net carries what its note says
(``make metal-taps``: 70 of 70).

.. code-block:: text

   Connections: 182 pins of 60 cells, 48 new nets, 110 nets with changed pins
   Overflow after the incremental route: 0 gcell edges
   Nets held as special nets while the fix routes: 52736
   [INFO DRT-0199]   Number of violations = 0.
   PASS: no cell, pin or supply wire changed; 110 nets rewired on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 only, all of them of the connection list
   PASS: 9 groups used (g08, g15, g17, g22, g23, g27, g29, g35, g44); worst point (290.99, 62.51) um is 22.15 um from the nearest complete unused group (g41), 0 of 54803 points beyond 25 um

With the reach met again, the spare check with the list holds the 25 um rule once more, and release
1.3's moved-group case (g47 taken away) fails it as before. The whole sign-off (17 min 1 s) passed
29 checks and failed only the record check: setup +38.4 ps at SS (func), +722.6 ps (shift), hold
+12.25 ps at FF, +36.2 ps at SS, 110 nets rerouted, power 90.93 mW, IR drop 2.23%.

The decisions load nets of each lane's saturation logic, so the stage reports the transposer bytes
behind it (``reports/clip_route.rpt``, worst setup at SS, ps):

=====  ======  =====  =====
Lane   Before  After  Lost
=====  ======  =====  =====
0      209.8   193.9  15.9
1      101.1   86.7   14.4
2      147.7   126.0  21.7
3      128.1   93.6   34.5
4      151.5   138.0  13.5
5      124.3   104.1  20.2
6      153.2   134.0  19.2
7      136.4   110.7  25.7
=====  ======  =====  =====

Their hold at FF did not move by more than 0.1 ps. In the stage's own timing the block's worst
slack in ``func`` is the same before and after the fix to within 0.7 ps, and its hold in every scene
is unchanged. In ``shift`` the worst setup at SS is now the read path of ID bit 1 into
``u_apb.apb_prdata[1]``, through the fix's AOI22 and NAND2: +713.5 ps, against +762.4 ps before.

Free tracks
-----------

``make metal-tracks`` measures release 1.3's routed layout around each group that the fix uses,
before the fix: the box of the group's cells grown by 5 um, the layer's tracks in its preferred
direction across it, the tracks that no wire, via or supply shape touches in the box, and the free
share of the tracks' length (``scripts/free_tracks.py``). M2 and M4 are the crowded layers:

=====  ===========  ===========  ===========  ===========  ===========  ===========
Group  M2           M3           M4           M5           M6           M7
=====  ===========  ===========  ===========  ===========  ===========  ===========
g08    0, 69.1%     7, 82.0%     12, 49.2%    115, 84.3%   48, 45.8%    154, 85.4%
g15    0, 69.9%     20, 80.2%    102, 92.1%   240, 92.8%   139, 86.9%   189, 91.2%
g17    7, 72.3%     19, 84.0%    39, 69.2%    187, 93.3%   94, 63.4%    187, 90.4%
g22    3, 72.7%     26, 85.8%    32, 73.4%    170, 88.3%   103, 68.9%   186, 91.3%
g23    0, 69.5%     12, 76.6%    72, 83.0%    190, 87.9%   108, 67.7%   177, 84.7%
g27    0, 71.3%     26, 79.3%    61, 83.1%    188, 89.8%   111, 77.2%   182, 88.4%
g29    2, 73.3%     13, 81.1%    47, 79.1%    189, 89.7%   116, 78.0%   181, 87.8%
g35    1, 74.3%     24, 82.4%    39, 79.3%    176, 88.0%   107, 78.7%   181, 89.8%
g44    2, 71.6%     5, 77.6%     27, 72.7%    160, 89.7%   112, 80.5%   160, 81.4%
=====  ===========  ===========  ===========  ===========  ===========  ===========

Each cell gives the fully free tracks and the free share of the length, of 287 tracks on M2, 372 or
373 on M3, 231 on M4, 279 or 280 on M5, 173 on M6 and 209 or 210 on M7. The group over the
responder, g08, is the most crowded, with under half of M4 and M6 free; it routed with no violation.

Not done
--------

- The bench fails on an unknown bit 2 even where a row with an unknown sum could explain it (design
  review, F6). No run showed one.
- The tap check reads a stitched netlist in CI, where the nine taps that the repairs named
  (``net4615`` and the like) do not exist yet; those are checked on the final netlist only.
- The reach rule after a fix is met with 2.85 um to spare (22.15 um against 25 um).
