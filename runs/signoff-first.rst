First full sign-off
===================

The first whole sign-off run read the checkout at commit ef90c4c (RTL unchanged since c450338) and
the routed layout that the layout stages of commit 9c66ca6 build, in both modes and at the slow,
typical and fast corners. It took 16 minutes.

.. code-block:: text

   PASS  size         2 of 2 items passed       the design has 41870 of the 100000 cells planned
   PASS  structure    6 of 6      PASS  placement  4 of 4      PASS  grid     7 of 7
   PASS  crossings    7 of 7      PASS  macros    11 of 11     PASS  equiv    6 of 6
   PASS  parasitics   3 of 3      PASS  electrical 13 of 13    PASS  corners 11 of 11
   PASS  slack       36 of 36     PASS  lvs        7 of 7      PASS  rtl      7 of 7
   PASS  routing      6 of 6      PASS  mutants    2 of 2      PASS  drc      3 of 3
   PASS  constrained 19 of 19     PASS  exceptions 3 of 3      PASS  clocks  16 of 16
   PASS  sdc         23 of 23     PASS  goals      2 of 2
   FAIL  gatesim     10 of 20 items passed
         fail final/test=workload: ... ERROR at 46.196 ns, core cycle 48:
              scan_out is 101000101 in functional operation
   ERROR power, ir   the workload test=workload fails on the final netlist
   ERROR record      runs/signoff.csv has no row for drq
   SIGNOFF FAIL drq (not signed off): 25 passed; failed: gatesim, power, ir, record

Every class of layout and timing check passed at the first run: setup slack +54 ps at SS (the
loop of lane 7), hold +10 ps at FF, port skew 15 ps, clock slew 33 ps, no router DRC beyond the
classes that stock blocks break, and the GDS traced to the database's nets. The remaining failures
had two causes.

The testbench checked that ``scan_out`` stays low in functional operation. That holds for the RTL,
which ties the scan outputs low, but not for the stitched netlist, where each ``scan_out`` follows
the last flop of its chain. The bench passed on the synthesized netlist and failed on the final
one in every run, and the power and IR checks, which replay the workload on the final netlist,
stopped with it. The interface specification now says that ``scan_out`` has no meaning in
functional operation, and the testbench no longer judges it. This was a fault of the check, not
of the design.

The record check wants a committed ``runs/signoff.csv``, which a run with ``--record`` writes.

=====================  ==================  =======================================
Check                  First run           After the fix (same layout)
=====================  ==================  =======================================
gatesim                10 of 20            20 of 20
power                  not run (error)     4 of 4, 91.3 mW
ir                     not run (error)     fail, 3.49% VDD and 3.25% VSS
record                 no row              written by the next whole run
=====================  ==================  =======================================

The static drop, which could be judged only once the workload ran on the final netlist, then
failed at every accumulator macro. The record *Power grid and the final sign-off* follows it.
