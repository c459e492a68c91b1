Release 1.5: power recovery
===========================

Release 1.5 lays release 1.4's function out anew with clock gates on the registers that load
seldom (plan, section Power recovery). Its goal is the block's own power at the workload, clock,
registers and combinational logic with the macros apart, at most 20.8 mW against release 1.4's
24.51 mW. This record holds the power report that chose the gates, then the layout runs.

Power of release 1.4 by register group
--------------------------------------

The report reads release 1.4's release sign-off run (clean clone of 894f5d1, level ``drq_metal``):
its layout, typical parasitics, port loads and workload activity, at TT as the sign-off's power
check does. ``make GRADE=power power-groups POWER_RUN=...`` runs ``scripts/power_pins.tcl``, which
computes every instance's power twice, first as the activity has it and then with every pin of every
register but its clock held still. The second figure is the clock pin's internal power, which a
register pays on every edge. ``scripts/power_groups.py`` checks the first pass against the sign-off's
own ``power/instances.tsv`` (every instance equal) and sums by group. The clock network is the
sign-off's own list of clock cells.

.. code-block:: text

   group                                kind           cells  total mW clock pin      data   leakage pin uW/flop
   clock tree buffers                   clock            370     5.868                         0.002
   clock gates                          clock             16     0.034                         0.000
   other combinational logic            combinational  36196     4.209                         0.031
   hold delay cells                     combinational   2355     0.369                         0.001
   accumulate pipeline                  register        1912     3.408     2.392     1.011     0.005       1.251
   transposer blocks                    register        2048     2.575     2.545     0.024     0.005       1.243
   deskew delay lines                   register        1152     2.046     1.442     0.601     0.003       1.252
   requantizer pipeline                 register        1912     1.948     1.219     0.724     0.005       0.638
   requantizer parameter sets           register         992     1.329     1.251     0.075     0.003       1.262
   transposer read registers            register         512     0.661     0.636     0.024     0.001       1.242
   parameter macro output register      register         256     0.386     0.325     0.060     0.001       1.270
   pair gather registers                register         256     0.344     0.318     0.025     0.001       1.241
   responder command copy               register         267     0.340     0.338     0.001     0.001       1.267
   sequencer                            register         170     0.250     0.213     0.037     0.000       1.252
   transposer input byte (byte_s9)      register          64     0.119     0.079     0.039     0.000       1.238
   writeback output and control         register          67     0.118     0.083     0.035     0.000       1.243
   writeback skid register              register          65     0.087     0.087     0.000     0.000       1.343
   read-back words                      register          64     0.086     0.086     0.000     0.000       1.340
   transposer control                   register          50     0.071     0.064     0.007     0.000       1.278
   writeback block count                register          32     0.042     0.042     0.000     0.000       1.318
   APB write capture and address        register         267     0.033     0.032     0.001     0.001       0.119
   parameter port control               register          18     0.026     0.023     0.003     0.000       1.305
   command and responder control        register           8     0.011     0.011     0.000     0.000       1.324
   reset synchronizers                  register           6     0.006     0.006     0.000     0.000       0.933
   pair drain ready copies              register           4     0.005     0.005     0.000     0.000       1.336
   APB read data and control            register          39     0.005     0.005     0.000     0.000       0.124
   spare cells                          spare            768     0.137     0.100     0.031     0.001

   clock             5.902 mW
   register         13.896 mW
   combinational     4.578 mW
   spare             0.137 mW
   logic            24.513 mW (clock, registers, combinational and spares)

The sum is the sign-off's 24.51 mW (clock 5.90, sequential 14.03 with the spare flops, and
combinational 4.58 with the spare gates). Three findings changed the plan before any layout:

- A register on ``core_clk`` pays 1.24 to 1.34 uW at its clock pin, and almost all of a seldom
  loading register's power is that pin. The transposer slots load on 0.26% of the edges under the
  workload (their outputs toggle at that rate), the parameter sets on under 2%, the read registers
  on 1%. A gate that opens on a block's writes (eight row slots) therefore saves nearly as much as
  one for each slot, because both stay shut almost all the time.
- Leakage of the standard cells is 0.06 mW at TT. The sign-off's 1.22 mW of leakage is the macros'
  (1.16 mW). Threshold voltage swaps can save at most 0.06 mW of the goal, not the plan's 1 mW.
- The APB domain's registers (write capture and address, read data) run on ``apb_clk`` at a tenth
  of the core's rate and pay 0.12 uW a register. All of them together draw 0.04 mW, less than the
  gates that would serve them, so they stay ungated.

Utilization bounds the choice. Each load multiplexer that a gate makes redundant is an OAI22x1
(0.146 um2), so a gate for each of the 2,048 slot registers would drop 299 um2, 1.55 points of the
core, and with the other groups the block would fall below the 52% that the floorplan check allows
(release 1.4's function stands at about 53.7% with the spares). The gates therefore carry the whole
load enable only where that costs little area, and the transposer blocks and parameter sets keep
their row and register selects behind a gate that opens on any load of its registers.

Gates
-----

==================================  ======  ========  ==============================================  =============  ==================
Registers                           Gates   Flops     Enable                                          Multiplexer    Clock pin (mW)
==================================  ======  ========  ==============================================  =============  ==================
Transposer block, per lane          32      2,048     ``write_enable && write_block == b``            row kept       2.545
Transposer read register, per lane  8       512       ``advance && issue_valid && issue_beat == l``   dropped        0.636
Next parameter set, per lane        8       496       ``load_bias || load_fields``                    kept           1.251 (both
Active parameter set, per lane      8       496       ``s2_switch || s3_switch``                      kept           sets)
Pair gather register                4       256       ``advance && r1_valid && r1_beat[2:1] == p``    dropped        0.318
Parameter word, per lane's word     8       256       ``bias_read || field_read || apb_read``         dropped        0.325
Responder command copy, per word    8       267       ``start``                                       dropped        0.338
Responder and command read-back     2       64        the read-back word's load                       dropped        0.086
Writeback skid register             1       65        ``!output_free && push``                        dropped        0.087
Writeback block count               1       32        the count's increment ``|| !rst_n``             dropped        0.042
==================================  ======  ========  ==============================================  =============  ==================

The 80 gates serve 4,492 registers whose clock pins draw 5.63 mW in release 1.4. At the rates above
they keep about 5.5 mW of it, and the leaf nets behind the gates stop switching too. The gates' own
clock pins cost about 0.1 mW. Synthesis of the patched RTL (``make power-synth``, 937.5 ps, release
1.0's settings) gives 41,313 cells and 9,984.6 um2 with the macros, against release 1.4's 42,173 and
10,165.0 um2, so the block starts at about 52.8% with the spares.

Layout runs
-----------

A layout run from synthesis to the views takes about three minutes on 8 threads, and a whole
development sign-off 12 minutes. Runs 1 to 7 were made in the work area. Run 6 was the layout of the
first release run (commit 7c4953c), and run 7, made after a reading of the change found a fault in
the swap stage, is the layout of the release.

==========  ===============================================================  ==================================================
Run         What failed or was judged                                        Fix
==========  ===============================================================  ==================================================
1           First layout of the patched netlist with release 1.3's           Kept: the goal is met with 3 mW to spare. The
            settings. At global route +39.4 ps setup at SS, +11.7 ps hold    hold cells were read by cause (below).
            at FF, no overflow. Gated registers' mean clock arrival within
            1.7 ps of the ungated ones at both corners. Sign-off power
            alone (``--only power``): clock 4.23, registers 9.05,
            combinational 4.51 mW, 17.79 mW against 24.51.
2           The swap stage found no RVT master: the floorplan's database     The RVT Liberty and LEF are stage inputs of
            had been made before the RVT LEF was added, and the stage        release 1.5 (``GRADE_VARS``), so every stage is
            hashes did not hold the library lists.                           made again when they change.
3           Still no swap: the stage took every cell for a port buffer,      Supply pins are skipped.
            because the supply pins' nets have ports.
4           24,077 cells swapped, then the finish stage stopped: the fast    XOR2 and XNOR2 keep LVT.
            RVT library has no A to Y arcs for XOR2 and XNOR2 (STA-1122),
            which would leave them untimed at FF.
5           Finish stopped at filler placement (DPL-0050, no fillers for     RVT fillers join the fill list.
            the RVT implant).
6           23,273 cells RVT, 27,089 LVT. Flow: +28.6 ps setup at SS,        First release candidate: development sign-off 29
            +14.3 ps hold at FF, 0 router violations. With the RVT           of 30 checks pass, ``record`` fails for want of
            libraries read at every stage the repairs gave +28.6 ps where    rows. Its release run (7c4953c) passed.
            run 1 had +42.7 ps.
trial       ``CTS_MAX_SKEW`` 15 in place of 30, to cut the hold cells on     Rejected: 2,871 hold cells at global route against
            gated registers.                                                 run 6's 2,472.
7           A reading of the change after the first release run found        The stage puts a swapped cell back whenever the
            123 RVT cells of run 6 on paths under 60 ps at SS in the         slack through the cell itself falls under the
            flow's final timing (worst +36.6 ps, ``_60884_``), against the   floor (commit edda00e). 22,343 cells RVT, the
            plan's floor. The put-back read only the worst path of each      worst path through any of them +66.2 ps; the
            endpoint under the floor, so a swapped cell on another path      layout is otherwise run 6's. Development sign-off
            into such an endpoint stayed.                                    SIGNOFF PASS, 30 checks. Release candidate.
==========  ===============================================================  ==================================================

The swap stage (``flow/vt_swap.tcl``) reads the extracted routed layout, swaps in rounds the cells
whose worst path has at least 300, 200, 150 and 120 ps at every scene, and after each round puts
back every swapped cell whose worst path is under 65 ps, until none is. The floor is 5 ps above the
plan's 60 ps in case the flow's extraction reads a path better than the sign-off's. Run 7's report:

.. code-block:: text

   threshold 300 ps: 16563 cells swapped, 0 put back, 16563 RVT in all
   threshold 200 ps: 2779 cells swapped, 92 put back, 19250 RVT in all
   threshold 150 ps: 2782 cells swapped, 867 put back, 21165 RVT in all
   threshold 120 ps: 2798 cells swapped, 1620 put back, 22343 RVT in all
   swapped cells with worst path slack under 60 ps: 0
   swapped cells with worst path slack 60-100 ps: 987
   swapped cells with worst path slack 100-150 ps: 2760
   swapped cells with worst path slack 150-200 ps: 1731
   swapped cells with worst path slack 200-300 ps: 4217
   swapped cells with worst path slack 300 and more ps: 12648

Run 6's stage put back only the swapped cells on each low endpoint's worst path, and its report had
no band under 60 ps, so its 123 cells under the floor counted among the 1,472 of "60-100 ps". A
script of the work area that read the slack through every RVT cell of run 6's final layout found
them; the same reading of run 7 gives +66.2 ps at worst (``_44595_``).

Setup at SS stayed +28.6 ps in the flow and hold at FF +14.3 ps. Of the 50,362 placed cells 22,343
are RVT and 28,019 LVT (44% RVT), and none SLVT. The standard cells' leakage at TT went from 0.061
mW in release 1.4 to 0.048 mW (the sign-off's leakage, the macros' 1.16 mW included, from 1.223 to
1.208 mW), as the power report foretold. Release 1.5 carries 96 more clock gates and 500 more hold
cells than release 1.4, so the swap's share of that is not separated here.

Clock tree through the gates
----------------------------

``make power-gates-finish`` on run 7's final layout (extracted parasitics), whose tree, gates and
hold cells are run 6's:

.. code-block:: text

   clock gates: 96, driving 9468 registers (4976 behind the accumulate and requantizer gates); 702 registers on ungated clocks
   func_slow core_clk arrival (mean, min, max ps): ungated 394 registers 264.2 254.9 274.9; new gates 4492 registers 268.5 256.6 285.1; accumulate and requantizer gates 4976 registers 265.7 250.6 278.4; new gates minus ungated +4.2
   func_fast core_clk arrival (mean, min, max ps): ungated 394 registers 159.6 152.4 166.3; new gates 4492 registers 160.6 150.4 174.1; accumulate and requantizer gates 4976 registers 159.7 150.7 168.8; new gates minus ungated +1.0
   new gates' registers against the ungated mean at SS: earliest -7.7 ps (g_lane[0].u_lane.u_buffer.g_block[1]), latest +20.9 ps (g_lane[3].u_lane.u_buffer.g_block[1])
   new gates' registers against the ungated mean at FF: earliest -9.2 ps (g_lane[0].u_lane.u_buffer.g_block[1]), latest +14.4 ps (g_lane[0].u_lane.u_buffer.g_block[0])
   clock-gating checks: worst setup 78.6 ps at u_writeback.u_skid_gate, worst hold 68.8 ps at u_command.u_answer_gate
   clock tree buffers and inverters: 720; hold cells: 3092; cells by threshold voltage: LVT 28019, RVT 22343, SLVT 0 of 50362

The tree builder hangs each gate early on its branch, so the gated registers see the clock with
their ungated neighbours: their mean arrival is 4.2 ps later at SS and 1.0 ps later at FF, and each
gate's registers lie within -9.2 to +20.9 ps of the ungated mean. The tree has 720 buffers and
inverters against release 1.3's 370, because each gate of 32 to 65 registers gets a small tree of
its own. The buffers behind a gate switch only when it opens, so the tree's power still fell from
5.87 to 4.26 mW.

Hold cells by cause
-------------------

Each hold cell is traced up to the cell that launches its path and down to the pins it delays
(``make power-gates-finish``, and ``GATES_FLOW_DIR=build/spare/flow`` for release 1.3):

=============================  ============  ============================
Cause                          Release 1.3   Release 1.5 (runs 6, 7)
=============================  ============  ============================
Scan links between leaves      151           369
Scan links within a leaf       79            16
Spare-flop links               32            49
Ports                          74            31
Macro inputs                   1,296         1,173
Registers behind new gates     (none)        563
Other registers                936           891
All                            2,568         3,092
=============================  ============  ============================

Release 1.0 had 1,728. Macro inputs take the most in both releases, because the macros ask for
about 50 ps of hold at every corner. The two classes that grew are the gates' own: the gates'
small trees double the clock leaves, so a chain crosses from one leaf to the next twice as often,
and the registers behind a gate see the clock up to 14 ps from the ungated mean at FF, so the short
paths from ``byte_s9`` and the parameter word into them need delay. A tighter tree (trial run) cost
more cells than it saved, and the scan order already takes each chain's leaves in falling order of
arrival. These causes were read and not removed: the 3,092 cells draw 0.37 mW in all, and FF hold
stays at +14.0 ps in the sign-off.

Figures
-------

=================================  ======================  ======================
Figure                             Release 1.4             Release 1.5, run 7
=================================  ======================  ======================
Logic power (``logic_power_mw``)   24.51 mW                17.68 mW
Clock network                      5.90 mW                 4.36 mW
Registers                          14.03 mW                9.02 mW
Combinational                      4.58 mW                 4.30 mW
Leakage (macros included)          1.22 mW                 1.21 mW
All power                          90.93 mW                84.09 mW
IR drop, VDD                       2.23%                   2.21%
Setup WNS at SS, func and shift    +38.4 ps, +722.6 ps     +36.0 ps, +725.1 ps
Hold WNS at FF, SS                 +12.3 ps, +36.2 ps      +14.0 ps, +38.9 ps
Cells placed, synthesized          50,378, 42,173          50,362, 41,304
Utilization at the floorplan       53.56% (release 1.3)    52.76%
Mutants                            30/30, 18/20            29/30, 19/20
Hold cells                         2,568                   3,092
Clock tree buffers                 370                     720
=================================  ======================  ======================

Run 7's figures come from its development sign-off (``build/power/signoff/dev2``), SIGNOFF PASS with
30 checks, its record check against the rows of the first release run. Run 6's gave 17.67 mW and
+35.9 ps. Power by group of run 7 (``make power-groups POWER_RUN=build/power/signoff/dev2``):

.. code-block:: text

   clock tree buffers                   clock            720     4.260                         0.003
   clock gates                          clock             96     0.097                         0.000
   other combinational logic            combinational  35218     3.926                         0.015
   hold delay cells                     combinational   2878     0.369                         0.001
   accumulate pipeline                  register        1912     3.403     2.388     1.009     0.005       1.249
   deskew delay lines                   register        1152     2.043     1.439     0.601     0.003       1.249
   requantizer pipeline                 register        1912     1.956     1.218     0.733     0.005       0.637
   transposer blocks                    register        2048     0.312     0.239     0.067     0.006       0.117
   requantizer parameter sets           register         992     0.274     0.187     0.085     0.003       0.188
   parameter macro output register      register         256     0.129     0.047     0.081     0.001       0.184
   pair gather registers                register         256     0.077     0.030     0.046     0.001       0.117
   transposer read registers            register         512     0.059     0.030     0.027     0.002       0.059
   writeback skid register              register          65     0.007     0.000     0.007     0.000       0.000
   writeback block count                register          32     0.003     0.002     0.000     0.000       0.073
   responder command copy               register         267     0.002     0.001     0.001     0.001       0.003
   read-back words                      register          64     0.002     0.000     0.002     0.000       0.005

The gated groups' clock pins fell from 5.63 mW to 0.54 mW. A transposer block's gate is open on 9.4%
of the edges, more than the slot rate, because a block takes eight rows. The 96 gates draw 0.10 mW
and the clock tree 1.6 mW less than release 1.4's.

Run 6's global route left 2 gcell edges over after the incremental route of the repairs, and the
stage's full route that follows left none, so detailed routing started with no overflow (0
violations). No run estimated power at placement in the flow: each was judged by its timing at
global route, and runs 1 and 6 by the sign-off's own power check on the finished layout, 3 minutes
of work on that path.

Not run in these runs: the ``--release`` run and the rebuild of releases 1.0 to 1.4, which the
record *Release 1.5* holds.
