First synthesis and the choice of LANES
=======================================

The first synthesis took the whole RTL at both legal values of ``LANES``, with the slow-corner LVT
libraries and the functional constraints.

=========  ======  =================================
``LANES``  Cells   Estimated slack at 937.5 ps
=========  ======  =================================
4          21,917  not read, this run only counted
8          41,175  -122 ps
=========  ======  =================================

Eight lanes is the legal value nearest the architecture's estimate of 50,000 cells, so ``LANES``
stays at 8. The count is 16% under the estimate. Nothing was added or removed to close the gap, and
the outline section of the plan gives the figure.

Failing paths
-------------

The 122 ps miss was not in the data path. Synthesis relaxed the whole clock because of one group of
paths, which started at the reset pins:

.. code-block:: text

   netlist timing: WNS -103.2 ps, TNS -7922 ps
   core_rst_n (input port) -> reset synchronizer bypass mux -> synchronous reset of every flop

The synthesis timer did not follow the case analysis on ``scan_mode`` through the hazard-free bypass
mux, so it saw the reset pin pass the synchronizer and reach every flop in one cycle. In functional
mode ``scan_mode`` is 0 and the path does not exist, because the pins reach only the first stage of
their synchronizers. The synthesis script therefore leaves the reset pins' paths out, which gave
41,957 cells and a netlist WNS of -6.9 ps (TNS -16.7 ps). The exception is in the synthesis script
alone, and the layout and the sign-off read the constraints as they are. The reset synchronizer
change of the record *Reset bypass at the crossings* came next and gave the netlist below.

Figures
-------

===============================  ======  ==========  ===============
Run                              Cells   Area (um2)  Estimated slack
===============================  ======  ==========  ===============
first, reset paths timed         41,175  not kept    -122 ps
exception for synthesis only     41,957  not kept    -6.9 ps
reset synchronizer change        41,831  10,112.7    -2 ps
===============================  ======  ==========  ===============

The last row is the netlist of commit 8f50dbd, on which the first placement ran.
Its area holds 6,394 um2 of standard cells and 3,803 um2 of macros, and 10,113 of its cells are
registers. The remaining 2 ps are the synthesis estimate of wires and port buffers, and the placed
design meets timing (record *First placement*). The logs of the first two runs were not kept, so
their areas are missing.
