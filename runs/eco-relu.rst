ECO of release 1.1: ReLU on the routed block of release 1.0
=============================================================

Release 1.1 adds the ``relu`` flag to the requantizer (``eco/relu.patch``) and puts it into the
routed database of release 1.0 as an ECO. The runs below took release 1.0's final database as
``make`` rebuilds it from the checkout (the same layout as the release run), and ran
``make eco-layout`` and the sign-off of ``signoff/drq_eco.toml``. The whole flow of release 1.1,
from the patched copy to the views, takes about six minutes.

Patch
-----

The patched RTL was synthesized with release 1.0's settings (41,989 cells). ``eco/netlist_patch.py``
compared its 10,344 compare points with the routed database by random simulation of 4,096 patterns,
with registers matched by name, and copied the cones of the registers that differ:

.. code-block:: text

   compare points: 10344
   changed registers: 64
   new registers: 48
   patch cells: 269 (221 logic, 48 registers)
   routed nets reused as cone inputs: 112

The 64 changed registers are the transposer input bytes (``byte_s9``) of the eight lanes, the only
registers that read the S8 result. The 48 new ones are each lane's ``next_fields[29]``,
``active_relu`` and ``relu_s5`` to ``relu_s8``. The cones stop at the registers and at 112 nets of
unchanged logic that the routed block already has, so that logic was reused and not copied. The patch's logic is 104 inverters, 54 ``AO221x1``, 16 ``AO32x1``, 12 ``AOI21x1`` and 35
other cells.

Rounds
------

========  =====================================================  =====================================
Round     What failed                                            Fix
========  =====================================================  =====================================
1         ``check_supplies``: the new cells' ``VDD`` pins were   ``global_connect`` after the new cells
          on no power net, after a clean route                   are placed
2         the finish stage's scan enable check: a leaf of the    the scan enable of a new flop comes
          ``scan_en`` tree drove 65 loads, one over the 64 of    from the nearest leaf with a load to
          release 1.0, because every new flop took the leaf of   spare
          its neighbour
3         nothing in the flow. The own floorplan check failed:   the check takes the allowed spread
          the core chains held 1,225 to 1,243 flops, against     from the ECO (49 flops, one more than
          its rule of one flop of spread                         the new flops), and its bad case
                                                                 holds the ECO to one flop and fails
========  =====================================================  =====================================

In round 3 the own checks also showed a fault of the make files. Overriding ``RTL_FILES`` for the
reset simulation of the patched RTL made make synthesize release 1.0 again from the patched RTL and
rebuild its floorplan. The next ``make`` synthesized release 1.0 from its own RTL, and since the
floorplan's database came out the same, no later stage was redone. The reset check now takes its own
``RESET_RTL_FILES``.

Round 3 on the layout:

.. code-block:: text

   ECO: 221 logic cells and 48 registers from the patch, 64 register inputs replaced
   ECO: 88 dead cells removed
   ECO: 285 cells added, 88 removed, 0 moved or resized, 562 nets to route

The SPECIALNETS section (the supply grid) and the PINS section of the ECO's final DEF are the same
as release 1.0's, byte for byte (compared by the checksums of the two sections).

The 285 cells are the patch's 269, 7 buffers of ``repair_design`` on the new nets and 9 hold cells.
Release 1.0's cells were locked and ``dont_touch`` meanwhile, so repair resized one new cell and
none of theirs. The 88 removed cells are the old S8 logic and the hold cells on the transposer
bytes' inputs. The detailed router left no marker. The sign-off counts 690 rerouted nets, more than
the stage's 562, since the router also moves wires of neighbouring nets.

Timing and power
----------------

Flow figures come from the stage's reports on extracted parasitics, sign-off figures from the whole
sign-off runs of release 1.0 and release 1.1 on the same machine (ps):

==================  ==========  ==========  ============  ============
Corner and check    flow,       flow,       sign-off,     sign-off,
                    before      after       release 1.0   release 1.1
==================  ==========  ==========  ============  ============
setup, func, SS     +50.0       +50.1       +57.9         +56.8
setup, func, TT     not timed   not timed   +196.3        +194.7
setup, func, FF     +247.8      +247.7      +248.7        +249.5
hold, func, SS      +31.4       +31.6       +30.7         +30.8
hold, func, TT      not timed   not timed   +17.5         +16.2
hold, func, FF      +10.1       +10.1       +8.5          +9.5
hold, shift, SS     +31.4       +30.9       +30.7         +29.6
hold, shift, TT     not timed   not timed   +17.0         +15.8
hold, shift, FF     +10.1       +10.1       +8.5          +9.2
==================  ==========  ==========  ============  ============

The worst setup path at SS is the same in both releases, lane 4's ``active_scale[3]`` to
``low_s5[37]``, 1.1 ps tighter after the ECO. The worst hold at FF is still a scan input path in
functional mode, and in shift mode it moved to the APB reset synchronizer's input (+9.2 ps). Every lane's loop group
keeps its slack (+53.8 ps at the worst, lane 6). Power at the workload is 90.47 mW in both releases
(90.467 mW and 90.473 mW), and the static drop is 2.23% on ``VDD`` in both.

Checks
------

- ``signoff run signoff/drq_eco.toml``: 29 checks pass, among them frozen (outline, pins, pin order,
  placement with the 88 removed cells excepted), equiv, rtl, slack, clocks and goals
  (``cells_moved`` 0, ``cells_added`` 285 of at most 538, latency 9, 1.0 rows per cycle,
  ``nets_rerouted`` 690). The record check fails until the run is recorded.
- The equivalence checker proves the ECO netlist equal to the patched RTL with ``scan_en`` at 0
  (``make eco-equiv``, proved in full).
- Own checks on the ECO layout (``make eco-own-checks``): scan shift through all nine chains with
  their new lengths, four-state reset on the patched RTL and the ECO netlist, SLVT 0%, utilization
  53.00% at the floorplan (release 1.0's, which the ECO keeps), every loop group met, and the
  floorplan check. Each fails on its bad input (``make eco-own-checks-bad``).
- The views of release 1.1 read back within 2.5 ps on the optimistic side at SS and FF, and the
  abstract and GDS agree with the ECO's DEF (``make eco-check-views``).

Not run or not met: the independent review of the change (the design review, section Release 1.1:
ReLU, says so), and an
ECO of a change that needs new logic at a port or a macro, which ``eco/netlist_patch.py`` refuses.
