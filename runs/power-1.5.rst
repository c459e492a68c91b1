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
   transposer slots                     register        2048     2.575     2.545     0.024     0.005       1.243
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
