Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the 28 ps setup uncertainty, hold at the worst of SS and FF. Before the clock tree
the clocks are ideal, and before detailed routing the parasitics are estimated. Each record gives
the paths, the cause, the fix and the figures before and after.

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
