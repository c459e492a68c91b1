DRQ slice integration notes
===========================

The DRQ slice is delivered as one flat hard macro, ``drq``, for the GEMM core's floorplan. Four of
them sit under each 32 x 32 array, one per eight columns, between the array on the north and the
writeback staging buffer on the south. These notes list what the integrator needs beyond the
ports and protocols of the DRQ slice interface. They describe release 1.1, which is release 1.0's
routed block with one functional ECO, and each later release in a section of its own: release 1.2,
its 1.2 GHz speed grade, release 1.3, its function laid out again with spare cells, release 1.4, a
metal-only fix on it, release 1.5, release 1.4's function with clock gates, and release 1.6, release
1.5's function in a lower outline. Figures come from the sign-off run of release 1.1 (runs/ record
*Release 1.1*) unless a line names another run.

Releases
--------

Every release builds from the same checkout. Releases 1.0 to 1.5 have release 1.0's outline, pins,
pin order and M9 supply straps, and each drops into the place of the others. Release 1.6 is lower
(section Release 1.6) and needs a floorplan of its own. ``make`` builds them in the order of the
table.

=======  =========  =======  ==================  ============================================
Release  Level      Commit   Built alone by      Layout and views
=======  =========  =======  ==================  ============================================
1.0      drq        c1d497b  ``make views``      ``build/flow``, ``build/views``
1.1      drq_eco    f136ace  ``make eco-all``    ``build/eco/flow``, ``build/eco/views``
1.2      drq_1200   270757d  ``make grade``      ``build/1200/flow``, ``build/1200/views``
1.3      drq_spare  6cd02d4  ``make spare``      ``build/spare/flow``, ``build/spare/views``
1.4      drq_metal  894f5d1  ``make metal``      ``build/metal/flow``, ``build/metal/views``
1.5      drq_power  a821076  ``make power``      ``build/power/flow``, ``build/power/views``
1.6      drq_area   7f1d77e  ``make area``       ``build/area/flow``, ``build/area/views``
=======  =========  =======  ==================  ============================================

Release 1.0 is the layout of commit c1d497b, whose clean checkout gave the release run, with
documents up to commit 092a2cf. A clone that has the tag ``v1.0`` finds it on 092a2cf, but the
repository carries no tags, so the commits name the release. This checkout rebuilds release 1.0 to
the same layout.

Release 1.1 is commit f136ace, whose clean checkout gave the release run. The commits after it
change documents, make rules that now serve both releases with the same commands, and scripts of
the ECO in ways that give the same patch file, layout, GDS and views (runs/ record *Release 1.1*),
and, from commit 674cb5f, the test command and the cores of the sign-off runs (runs/ record *CI: the
mutant check's start fault*). No layout, view or sign-off figure changes. Release 1.1 is the ECO of
this checkout on release 1.0's routed database. ``make`` applies ``eco/relu.patch`` (RTL, reference
model and testbench) to a copy of the sources in ``build/eco/src``, so that ``rtl/`` and ``tb/``
stay release 1.0's, synthesizes that copy, derives the gate-level patch, and runs the ECO stage and
the finish stage on release 1.0's final database. The patched design passes the sign-off's design,
bench (11 runs, with the new ``test=relu``), coverage and mutant checks, in CI beside release
1.0's.

Release 1.2 is commit 270757d, whose clean checkout gave its release run (runs/ record *Release
1.2*). Until the work on release 1.3, the commits after it change documents, run records and the
lock only. ``make GRADE=1200`` runs the same make rules and flow stages on release 1.1's patched
copy of the sources with ``core_clk`` at 833.3 ps and the settings of ``flow/settings_1200.mk``.
``make grade`` builds the grade alone, with the floorplan of release 1.0 that its west pins come
from.

Release 1.3 is laid out by ``make GRADE=spare``, which reads ``flow/settings_spare.mk`` after the
flow's settings and writes every result under ``build/spare``. It starts from release 1.1's
synthesized netlist (``build/eco/synth/drq.v``), because synthesis of the same sources with the same
settings would only repeat, and takes its west pins from release 1.0's floorplan, as the grade does.
The spare groups are placed by a stage of their own, ``flow/spares.tcl``, between the supply grid
and the scan flop swap. Its sign-off takes the locked limits of ``signoff/drq_spare.limits.toml``,
whose frozen table holds release 1.0's final layout. Its release run rebuilds releases 1.0, 1.1 and
1.2 and compares their final DEFs by sha256 with those of release 1.2's release run.

Release 1.3 is commit 6cd02d4, whose clean checkout gave its release run (runs/ record *Release
1.3*). That run rebuilt releases 1.0, 1.1 and 1.2 to final DEFs equal by sha256 to those of release
1.2's release run (aaa0e9a0..., ed6587d7... and 4938d800...), and release 1.3 to 9792881e..., the
layout of run 5 in the record *Release 1.3: one layout with spare cells*. The commits after it
up to the work on release 1.4 change documents, run records and one configuration comment, and add
the practice metal fix.

Release 1.4 is made with release 1.3's settings by ``eco/metal.mk``, on release 1.3's final
database. ``make metal`` applies ``eco/clip.patch`` (RTL, reference model and testbench) on top of
the relu patch to a copy of the sources in ``build/metal/src``, synthesizes it for the proofs,
makes the connections of ``eco/clip_connections.txt``, proves the connected netlist equal to the
patched RTL, and routes the fix. Its sign-off takes the locked limits of
``signoff/drq_metal.limits.toml``, whose frozen table holds release 1.3's final layout. Release 1.4
is commit 894f5d1, whose clean checkout gave its release run (runs/ record *Release 1.4*). That run
rebuilt releases 1.0 to 1.3 to the final DEFs of release 1.3's release run by sha256.

Release 1.5 is laid out by ``make GRADE=power``, which reads ``flow/settings_power.mk`` (release 1.3's
settings and its own) and writes every result under ``build/power``. ``make power`` applies
``eco/power.patch`` on top of release 1.4's patched copy to ``build/power/src``, synthesizes it, and
runs every stage with release 1.3's floorplan, spare groups and margins, plus a threshold voltage
swap after routing (``flow/vt_swap.tcl``). Its sign-off takes the locked limits of
``signoff/drq_power.limits.toml``, whose frozen table holds release 1.0's final layout. Release 1.5
is commit a821076, whose clean checkout gave its release run (runs/ record *Release 1.5*). An
earlier release run, of commit 7c4953c, passed too, but its swap stage had left RVT cells on paths
under the plan's 60 ps floor, so its layout was not released.

Release 1.6 is laid out by ``make GRADE=area``, which reads ``flow/settings_area.mk`` (release 1.5's
settings and its own) and writes every result under ``build/area``. It starts from release 1.5's
patched copy of the sources and its synthesized netlist (``build/power/synth/drq.v``), and takes its
west pins from release 1.0's floorplan, spread over its shorter edge. Its sign-off takes the locked
limits of ``signoff/drq_area.limits.toml``, whose frozen table keeps only the edge and order of every
pin against release 1.0's final layout. Release 1.6 is commit 7f1d77e, whose clean checkout
gave its release run (runs/ record *Release 1.6*). That run rebuilt releases 1.0 to 1.5 to the final
DEFs of release 1.5's release run by sha256. A first release run, of commit 2472424, had given the
same layouts and SIGNOFF PASS, but CI of that commit stopped at release 1.6's floorplan check, whose
make rule did not build the reference layout it reads. Commit 7f1d77e mends that rule, and the
whole release run was repeated on it.

Release 1.1
-----------

Release 1.1 adds a ReLU to the requantizer. Bit 29 of each lane's field in parameter word 2g + 1
becomes that channel's ``relu`` flag (DRQ slice interface, sections ReLU and Parameter words). It was
put into release 1.0's routed database as an ECO, so the block's outline, pins and placement are
those of release 1.0, and only the cells and wires of the change are new.

=============================  ====================================================================
Item                           Release 1.1 against release 1.0
=============================  ====================================================================
Ports, pin order, outline      unchanged. ``drq.lef`` and ``drq_north_pins.txt`` are the same
                               files, byte for byte, and the sign-off's frozen check finds no change
                               of pins, pin order or outline.
Supply straps                  unchanged
Constraints                    unchanged. ``drq.sdc`` and ``drq_shift.sdc`` are the same files.
Layout (``drq.gds``)           new. 285 cells added (269 of the patch, 7 repair and 9 hold buffers),
                               88 cells of dead logic removed, no other cell moved or resized, and
                               690 nets routed again.
Netlist (``drq.v``)            new, with 48 more flops (6 in each lane's requantizer)
Timing models, parasitics      new. The port timing of the block moves by at most 3.2 ps at SS and
                               0.9 ps at FF (section Views).
Scan chains                    longer: the 48 new flops join the chains nearest them (section Test)
Latency and throughput         unchanged: nine cycles and one row per cycle
Power                          90.47 mW at the workload, as in release 1.0 (section Power)
=============================  ====================================================================

Software that leaves bit 29 of a field word set gets ReLU on that channel. Release 1.0 ignored the
bit, so a driver written for it must now clear the bit wherever it wants release 1.0's results.

Release 1.2
-----------

Release 1.2 is the speed grade for chips whose memory controller runs LPDDR5X-9600. It has release
1.1's function, cycle for cycle, with ``core_clk`` at 833.3 ps (1.2 GHz), and it drops into release
1.1's place: the outline, the pins, the pin order and the M9 supply straps are the same, so the
chip floorplan and its supply connection do not change. Its layout is new, from synthesis at the new
period on. Figures in this section come from the release run of release 1.2 (runs/ record *Release
1.2*), whose layout is that of run 3 in the record *Release 1.2: the 1.2 GHz speed grade*.

=============================  ====================================================================
Item                           Release 1.2 against release 1.1
=============================  ====================================================================
Ports, pin order, outline      unchanged. ``drq.lef`` has the same size and pins as release 1.1's,
                               which the view read-back checks, and obstructs the SLVT implant
                               layers too. ``drq_north_pins.txt`` is the same file.
Supply straps                  unchanged (29 ``VDD`` and 30 ``VSS`` straps on M9)
Constraints                    ``core_clk`` at 833.3 ps, and the crossings' maximum delays with it.
                               Every port delay and load is the same, in ps.
Layout, netlist                new. The netlist holds SLVT cells (3.81% of the logic cells), so the
                               chip reads the kit's SLVT cell views beside the LVT ones.
Timing models, parasitics      new, at 833.3 ps (section Views and the table below)
Scan chains                    eight core chains of 1,231 or 1,232 flops, chain 8 of 308
Latency and throughput         unchanged: nine cycles and one row per cycle
Power                          101.22 mW at the workload (below)
=============================  ====================================================================

The port registers of ``core_clk`` are clocked 269.3 ps after the edge at SS, 201.3 ps at TT and
163.2 ps at FF on average, and lie within 9.3 ps of that mean. ``apb_clk``'s are clocked 86.9, 64.2
and 51.3 ps after its edge. ``core_clk`` is still at most a quarter of the ``apb_clk`` period.

The views were read back as those of release 1.0 are (``make grade-check-views``). Worst slack of
each port group with the block's own budgets, in ps:

=============  =====  ========  ========  ========  ========
Ports          Check  SS block  SS view   FF block  FF view
=============  =====  ========  ========  ========  ========
Drain inputs   setup  226.59    227.14    347.03    348.16
Drain inputs   hold   33.66     32.60     11.82     10.26
drain_ready    setup  240.24    239.03    310.74    308.84
drain_ready    hold   114.58    116.78    56.58     58.63
wb_data        setup  193.62    192.22    285.46    283.61
wb_data        hold   124.60    126.98    62.23     63.91
wb_valid       setup  155.13    153.82    264.66    263.04
wb_valid       hold   186.61    188.69    95.49     97.15
wb_ready       setup  53.27     55.55     175.17    177.33
wb_ready       hold   58.99     58.41     35.87     31.24
APB inputs     setup  4293.25   4293.72   4603.56   4603.73
APB inputs     hold   40.89     41.70     14.85     15.09
APB outputs    setup  4667.61   4667.94   4805.71   4805.43
APB outputs    hold   135.80    137.00    69.34     70.11
=============  =====  ========  ========  ========  ========

No port reads more than 2.3 ps better in the model than in the block. As in release 1.1, some drain
input arcs read worse, on the safe side (up to 14.3 ps at SS on hold).

The grade's power at the workload is 101.22 mW: 6.48 mW of clock, 15.43 mW of flops and 4.77 mW of
combinational logic (26.68 mW of the block's own logic, 1.23 mW of it leakage), 56.10 mW from the
macros' Liberty models and the grade's 18.45 mW of macro power on top (2.25 mW per accumulator
macro and 0.45 mW for the parameter macro, the specification's figures scaled to 1.2 GHz). The
block's own static drop is then 2.50% on ``VDD`` (17.5 mV) and 2.30% on ``VSS``, against 3%, with
the same pessimism as in release 1.1.

``make grade`` builds the grade into ``build/1200`` and its views into ``build/1200/views``.

Release 1.3
-----------

Release 1.3 has release 1.1's function, cycle for cycle, at 937.5 ps, laid out as one design from
release 1.1's synthesized netlist with 48 groups of spare cells spread over the core. A fault found
after a chip's base layers are made can then be fixed in M1 to M7 and their vias alone. Releases 1.0
and 1.1 have no spare cells, so the same fault there would need new masks for every layer. Release
1.3 drops into release 1.1's place. The DRQ slice plan, section One layout with spare cells (release
1.3), gives the groups, their grid and clocks, and the utilization, power and hold budgets.

The figures in this section come from release 1.3's release run on commit 6cd02d4 (runs/ record
*Release 1.3*).

Ports and footprint
~~~~~~~~~~~~~~~~~~~

Nothing changes at the ports.

=============================  ====================================================================
Item                           Release 1.3 against release 1.1
=============================  ====================================================================
Ports, pin order, outline      unchanged. The sign-off's frozen check holds the outline, the pins,
                               the pin order and the M9 straps to release 1.0's final layout, and
                               the view read-back holds ``drq.lef`` to release 1.1's size and pins.
                               ``drq_north_pins.txt`` is the same file.
Supply straps                  unchanged
Constraints                    release 1.1's, with ``core_clk`` at 937.5 ps
Cells                          LVT only, as in releases 1.0 and 1.1, so the chip reads no SLVT
                               cell views for this block
Layout, netlist                new from placement on. The floorplan is release 1.0's, the logic is
                               release 1.1's synthesized netlist, and the final netlist adds the
                               spare cells.
Timing models, parasitics      new (section Views)
Scan chains                    longer, because every spare flop is in a chain of its clock
Latency and throughput         unchanged: nine cycles and one row per cycle
Views                          the same files, and a list of the spare cells
=============================  ====================================================================

The spare cells take about 104 um2 (48 groups of about 2.17 um2) in the same core. The utilization
check counts them with the other cells and the macros, against the same 53% at the floorplan.

With the spares counted, the utilization at the floorplan is 53.56% (6,524.9 um2 of cells and
3,803.3 um2 of macros in the core's 19,282.0 um2), 84 um2 under 54%, against 53.02% for release
1.1's netlist alone. The final layout has 50,378 placed cells and 7,903.0 um2 of standard cells
(release 1.1: 49,183 and 7,808.5 um2).

Spare cells
~~~~~~~~~~~

Each group holds two each of INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1 and the scan flop SDFHx1, and
one each of XOR2x1, BUFx2, the hold delay cell HB4xp67 and the tie cell TIELOx1, all
``_ASAP7_75t_L`` cells. A cell is named ``spare_gNN_KIND`` (``spare_g31_flop1``, for example), and
the group's tie net ``spare_gNN_tielo``. Every gate input is on the tie net and no gate output has a
net, so the spare gates never switch. Every spare cell is fixed. No point of the standard-cell area
lies more than 25 um from the centre of a complete group.

Each spare flop is in a scan chain of its clock, with D on the net of its own scan input. The flops
take the clock of the logic around them: lane L's accumulate and requantize clock gates in the lane
bands (the pair's even lane in the lower row of groups and its odd lane in the middle row), ungated
``core_clk`` in the north row and above the parameter macro, and one ``apb_clk`` and one ungated
``core_clk`` flop in each of the three groups over the APB logic and the crossings, between the
parameter macro and band 0's pair. A fix that needs an ungated register in the south half moves a
spare flop's clock pin by metal onto a nearby ungated ``core_clk`` leaf.

The hand-off views of release 1.3 include ``drq_spares.csv``, a list of the spare cells with each
cell's group, instance name, master, origin and orientation, and for a flop its clock port, clock
gate, chain and position in the chain (``make spare-list``, written by ``scripts/spare_list.tcl``
from the final DEF). A picture of the groups among the macros is ``doc/images/drq_spares.png``.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is made on release 1.3's routed database. It changes only the wires and vias of M1 to M7, and
every cell, fill included, stays where it is, as do M8, M9, the outline and the pins. The chip's
floorplan and supply connection therefore stay as they are, and only the masks of M1 to M7 and
their vias change over the block.

A fix takes the complete group nearest the logic it changes whose flops have the clock it needs. It
moves the gate inputs that it uses off the tie net and gives the outputs that it uses a net. A used
flop has its D cut from its scan link, while its scan input, scan enable, clock and QN link stay, so
the chains keep their lengths and order and a test program for release 1.3 still fits. The flop has
QN alone and no reset pin, so a reset goes through a gate in front of D. A new path that is short
for hold can take the group's one delay cell, because a metal fix cannot add cells. The plan's
section lists the checks that a fix must pass and works a fix in lane 5's requantizer through them.

``make spare-metal-fix`` shows the steps on the delivered layout as a scripted stage
(``flow/metal_fix.tcl``, settings ``METAL_FIX_*`` in ``flow/settings_spare.mk``): it takes the
nearest group whose gates are still spare, moves their pins by netlist edits, destroys the wires of
the nets whose pins changed, routes them again incrementally, and writes a final layout that
``scripts/check_metal_fix.py`` compares with the release's (no cell, pin or supply wire changed, the
layers of the changed shapes). Its practice fix keeps the logic; a real fix adds its own RTL, bench
cases and equivalence target.

Power and IR
~~~~~~~~~~~~

The supply pins are the same 29 ``VDD`` and 30 ``VSS`` straps on M9, fed from above as for the
other releases (section Power). The spare gates only leak. The spare flops capture the chain link
ahead of them in functional operation too, so they switch like the block's other flops and add
clock and flop power. The plan estimates about 0.2 mW more than release 1.1's 90.47 mW and a static
drop near release 1.1's 2.23%. The sign-off adds the specification's 2.0 mW for each accumulator
macro and 0.4 mW for the parameter macro, as in release 1.0, so the same pessimism holds.

At the workload (``test=workload``, TT) the block draws 90.92 mW, 0.44 mW more than release 1.1:
5.90 mW of clock (5.68), 14.03 mW of flops (13.92), 4.58 mW of combinational logic (4.46), 1.22 mW
of leakage in all (1.22) and 66.42 mW from the macros with the specification's figures on top
(66.41). The static drop is 2.23% on ``VDD`` (15.6 mV) and 2.05% on ``VSS`` (14.3 mV), at lane
pair 3's bank 0 macro, the same as release 1.1's, against 3%.

Timing, latency and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is release 1.1's, so the latency from S0 to the transposer input is exactly nine cycles and
the throughput one row per cycle. The sign-off's goals hold both. Every port delay and load is
release 1.1's. The clock trees are new, so the port registers' clock arrival and the slack of each
port group change, and the view read-back of release 1.3 gives them. Hold at FF should not fall
below release 1.1's +9.2 ps, because a metal fix can repair hold only with the groups' delay cells.

Slack at sign-off, in ps (release 1.1 in brackets):

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +38.4 (+56.8)    +36.2 (+30.8)    +763.3 (+745.3)  +36.2 (+29.6)
TT       +176.7 (+194.7)  +20.8 (+16.2)    +818.4 (+808.2)  +20.8 (+15.8)
FF       +241.2 (+249.5)  +12.3 (+9.5)     +847.7 (+841.3)  +12.3 (+9.2)
=======  ===============  ===============  ===============  ===============

The worst setup path is lane 3's accumulate loop, and the worst hold path a scan link from
``spare_g05_flop1`` at FF. The port registers of ``core_clk`` are clocked 256.1 ps after the edge at
SS, 191.9 ps at TT and 156.2 ps at FF on average, and lie within 8.3 ps of that mean (release 1.1:
255.4, 190.7 and 154.6 ps, within 11.2 ps). ``apb_clk``'s are clocked 83.0, 61.4 and 49.6 ps after
its edge. The release run's bench gives ``latency_cycles`` 9 and ``rows_per_cycle`` 1.0.

The views were read back as those of release 1.0 are (``make spare-check-views``). Worst slack of
each port group with the block's own budgets, in ps:

=============  =====  ========  ========  ========  ========
Ports          Check  SS block  SS view   FF block  FF view
=============  =====  ========  ========  ========  ========
Drain inputs   setup  311.21    313.31    439.95    442.24
Drain inputs   hold   65.28     64.07     28.47     26.67
drain_ready    setup  347.17    345.89    419.35    417.30
drain_ready    hold   113.43    115.89    54.64     56.82
wb_data        setup  241.43    239.74    366.19    364.12
wb_data        hold   134.98    137.62    67.22     69.35
wb_valid       setup  229.73    228.49    357.36    355.17
wb_valid       hold   220.01    222.61    109.50    111.54
wb_ready       setup  66.59     68.69     242.72    244.74
wb_ready       hold   88.99     83.19     39.48     34.63
APB inputs     setup  4296.43   4296.37   4609.86   4609.88
APB inputs     hold   48.69     49.84     19.65     20.20
APB outputs    setup  4654.85   4654.69   4806.49   4806.15
APB outputs    hold   128.09    129.31    64.50     65.28
=============  =====  ========  ========  ========  ========

No port reads more than 2.74 ps better in the model than in the block. Some read worse, on the
safe side: up to 13.38 ps at SS and 8.42 ps at FF on the hold of ``drain_data[5]``, and 13.16 ps at
SS on the hold of ``apb_psel``. Against release 1.1, ``wb_ready`` has 27.0 ps less setup slack at
SS (66.6 against 93.6 ps) and the drain inputs 14.6 ps less, and the drain inputs' hold slack at SS
rose from 37.8 to 65.3 ps. The new clock tree and placement move these; the cause of each port's
move was not traced.

Release 1.3 has 93 spare flops on ``core_clk``, 3 to 16 in each core chain, and three on
``apb_clk`` in chain 8, so no chain mixes clocks. The chains are ordered by clock leaf once the clock tree is
built, as in the other releases, so the test program must take the order and the polarity from the
scan shift check of the delivered layout (``make spare-final-checks``, which writes
``scan_chains.svh`` under ``build/spare/checks``).

The eight core chains have 1,243 or 1,244 flops, spare flops counted (15, 12, 14, 14, 15, 4, 3 and
16 of them), and chain 8 has 311, so a shift takes 1,244 cycles, one more than release 1.1's 1,243.

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with one change that chip software asked for, made by
metal only: STATUS bit 2, ``clipped``, tells a calibration loop that requantization saturated, and
ID reads 0x4452_5102, so software can tell the release from the earlier ones. The base layers are
release 1.3's as made: every cell, fill cell and clock-tree element stays where it is, and only
signal wires on M1 to M7 and their vias change. The DRQ slice plan, section A metal-only fix on
release 1.3 (release 1.4), gives the logic and the cells, and the DRQ slice interface, section Clip
flag, the bit's rule.

The figures in this section come from release 1.4's release run on commit 894f5d1 (runs/ record
*Release 1.4*).

For software
~~~~~~~~~~~~

=================  ===========================================================================
Register           Release 1.4 against release 1.3
=================  ===========================================================================
ID (0x000)         0x4452_5102. The low byte is the revision of the register interface, 0x01 in
                   releases 1.0 to 1.3.
STATUS (0x004)     bit 2 ``clipped``: a lane's output value on a last-split row was saturated
                   since the previous STATUS read. Relu rows sent to the zero point and first or
                   middle splits never set it. A STATUS read clears it after sampling it, and a
                   core reset clears it; an APB reset does not. The quiet value after reset is
                   still 0x0000_2003.
=================  ===========================================================================

The bit follows the rule of the interface: every clip is returned by the STATUS read in progress
when its row leaves S8, or by the next one, and a read returns the bit set only if some row clipped
after the previous read was issued. A calibration loop that runs a batch and then reads STATUS
twice, once after the drain is quiet, sees every clip of the batch in one of the two reads. A STATUS
read that an APB reset cuts short can lose a pending clip, so such a loop should not reset the APB
domain during a read. Releases 1.0 to 1.3 read bit 2 as zero, so software that reads ID first can
use the bit only where ID says 0x4452_5102.

For the integrator
~~~~~~~~~~~~~~~~~~

Nothing changes at the ports or in their timing budgets.

=============================  ====================================================================
Item                           Release 1.4 against release 1.3
=============================  ====================================================================
Ports, pin order, outline      unchanged. The sign-off's frozen check holds the outline, the pins
                               and the pin order, the base layers, the clock tree and the M8 and
                               M9 wires to release 1.3's final layout, and the view read-back holds
                               ``drq.lef`` to release 1.3's size and pins.
Supply straps                  unchanged
Constraints                    unchanged
Cells                          the same 50,378 cells, fill included, in the same places, with 0
                               added, moved, removed or resized. The fix uses 48 spare gates and 9
                               spare flops of 9 groups.
Masks                          M1 to M7 and V1 to V6 change over the block, in 110 nets; the base
                               layers, M8, M9 and their vias stay
Netlist, timing models,        new (section Views of this release below)
parasitics
Scan chains                    unchanged: the same flops in the same order, and a used flop keeps
                               its place, so a test program for release 1.3 fits
Latency and throughput         unchanged: nine cycles and one row per cycle
Views                          the same files. ``drq_spares.csv`` gains the column ``used``
=============================  ====================================================================

The spare list of release 1.4's views, ``drq_spares.csv``, is release 1.3's with one more column,
``used``: for each cell that the fix connects, the net on its output, or on D for a flop, and empty
for the rest. Its rows are named like the connection list's, ``eco/clip_connections.txt``, which
gives for every used cell and pin the net of release 1.3's netlist that it taps or the new net that
the fix makes, with what each tapped net carries. A later fix takes its cells from the rows whose
``used`` is empty: 39 groups are still complete, and every point of the standard-cell area is
within 25 um of one (worst 22.15 um, at (290.99, 62.51) um).

Timing, power and IR
~~~~~~~~~~~~~~~~~~~~

Slack at sign-off, in ps (release 1.3 in brackets):

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +38.4 (+38.4)    +36.2 (+36.2)    +722.6 (+763.3)  +36.2 (+36.2)
TT       +176.0 (+176.7)  +20.6 (+20.8)    +791.1 (+818.4)  +20.6 (+20.8)
FF       +240.2 (+241.2)  +12.3 (+12.3)    +827.5 (+847.7)  +12.3 (+12.3)
=======  ===============  ===============  ===============  ===============

The new logic has a cycle for each half. The lane decisions reach their registers with +88.5 ps or
more at SS, the chain from lane 7 to the flag with +335.9 ps, and the new hold paths hold by +31.8
ps or more at FF. The worst setup of ``shift`` is the read path of ID bit 1 through the fix's two
gates, an ``apb_clk`` path of 10 ns. The port registers' clock arrivals and the port budgets are
release 1.3's, and the views read back against the block within the same bounds, each port group
within 1.5 ps of release 1.3's figures.

At the workload the block draws 90.93 mW, 0.01 mW more than release 1.3, and the static drop is
2.23% on ``VDD`` (15.6 mV) and 2.05% on ``VSS`` (14.3 mV), as in release 1.3, against 3%.

Release 1.5
-----------

Release 1.5 is release 1.4's function, bit for bit, laid out anew at 937.5 ps with clock gates on
the registers that load seldom and RVT cells where slack allows. It replaces release 1.4 in the same
place: the outline, the pins, the pin order and the M9 supply straps are release 1.0's, and the spare
scheme is release 1.3's. The DRQ slice plan, section Power recovery (release 1.5), gives the gates.
Nothing changes for software: the registers, the ID 0x4452_5102 and STATUS bit ``clipped`` behave as
in release 1.4.

The figures in this section come from release 1.5's release run on commit a821076 (runs/ record
*Release 1.5*).

=============================  ====================================================================
Item                           Release 1.5 against release 1.4
=============================  ====================================================================
Ports, pin order, outline      unchanged. The sign-off's frozen check holds the outline, the pins,
                               the pin order and M9 to release 1.0's final layout, and the view
                               read-back holds ``drq.lef`` to release 1.1's size and pins, which
                               are release 1.4's.
Supply straps                  unchanged
Constraints                    unchanged. ``drq.sdc`` and ``drq_shift.sdc`` time the same ports
                               with the same budgets.
Layout, netlist                new, from synthesis on. The netlist holds 96 clock gates (80 new)
                               and RVT cells (22,343 of 50,362 placed cells), so the chip reads the
                               kit's RVT cell views beside the LVT ones. SLVT stays at 0%.
Timing models, parasitics      new (section Views), within the view check's bounds of the block
Spare cells                    48 complete groups as in release 1.3, none used, every point within
                               17.78 um of one. ``drq_spares.csv`` lists them with this layout's
                               places and nets; the cell names are release 1.3's.
Scan chains                    new order: 9 chains, the core chains of about 1,230 flops with the
                               spare flops among them. Each gate is open while ``scan_en`` is high,
                               so shift needs nothing new, but a test program for release 1.4 does
                               not fit.
Latency and throughput         unchanged: nine cycles and one row per cycle
Power                          the block's own power at the workload 17.68 mW against 24.51 mW,
                               all 84.09 mW against 90.93 mW
=============================  ====================================================================

Slack at sign-off, in ps (release 1.4 in brackets):

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +36.0 (+38.4)    +38.9 (+36.2)    +725.1 (+722.6)  +38.9 (+36.2)
TT       +187.2 (+176.0)  +22.0 (+20.6)    +796.0 (+791.1)  +22.0 (+20.6)
FF       +246.5 (+240.2)  +14.0 (+12.3)    +834.5 (+827.5)  +14.0 (+12.3)
=======  ===============  ===============  ===============  ===============

At the workload the block draws 84.09 mW, of which the clock network takes 4.36 mW, the registers
9.02 mW, the combinational logic 4.30 mW and the macros 66.42 mW (the specification's figures
included). Leakage is 1.21 mW, nearly all of it the macros'. The static drop is 2.21% on ``VDD``
(15.5 mV) and 2.04% on ``VSS`` (14.3 mV), against 3%.

A chip that replaces release 1.4 by release 1.5 must take the new netlist, timing models,
parasitics and GDS together, and its test program the new chain order. The clock gates need no
constraint of the chip: their checks are inside the block, and ``scan_en`` opens them.

Release 1.6
-----------

Release 1.6 is release 1.5's function, bit for bit, laid out in a lower outline of the same length:
323.136 x 55.08 um (17,798 um2) against 323.136 x 64.8 um (20,939 um2), 15% smaller. The DRQ slice
plan, section Area recovery in a shorter outline (release 1.6), gives the floorplan. It is not a
drop-in for releases 1.0 to 1.5: the chip's floorplan must give the block its own lower site, and
the west pins and the supply straps have moved. Nothing changes for software, and the figures in
this section come from release 1.6's release run on commit 7f1d77e (runs/ record *Release
1.6*).

=============================  ====================================================================
Item                           Release 1.6 against release 1.5
=============================  ====================================================================
Outline                        323.136 x 55.080 um, core (2.16, 2.16) to (320.976, 52.92) um,
                               16,183 um2. The length and the margins are unchanged.
North and south pins           unchanged: release 1.0's x positions, layer (M5), widths and order,
                               on the lower north edge at y = 55.08 um. The array and the staging
                               buffer connect as before.
West pins                      the same 105 pins in release 1.0's order and layers (M4 and M6),
                               between y = 0.68 and 54.40 um instead of 0.78 and 63.95 um. The
                               clocks enter at y = 26.1 um (``core_clk``) and 26.7 um (``apb_clk``),
                               the APB pins lie between y = 22.9 and 32.5 um, the resets at 33.0
                               and 33.9 um, and the scan ports near the corners and at y = 42.1 to
                               42.5 um. The abstract gives each pin's place.
Supply straps                  the same layers, widths and pitches. The 59 M9 straps (29 ``VDD``,
                               30 ``VSS``) keep their x positions and are 50.8 um long; M8 has 10
                               straps instead of 12.
Registers, ports, function     unchanged: the ID 0x4452_5102, the 96 clock gates, latency nine
                               cycles and one row per cycle
Constraints                    unchanged. ``drq.sdc`` and ``drq_shift.sdc`` time the same ports
                               with the same budgets.
Layout, netlist                new from the floorplan on; the netlist is release 1.5's synthesis
                               with a new tree, scan order, repairs and swap (21,799 RVT cells of
                               50,220 placed cells, SLVT 0%)
Timing models, parasitics      new (section Views, and the open item on lanes 0 and 1)
Spare cells                    48 complete groups on the same 16 by 3 grid, none used, every point
                               within 14.31 um of one. ``drq_spares.csv`` lists them.
Scan chains                    new order: 9 chains, the core chains of 1,244 or 1,245 flops taken
                               by clock gate. A test program for release 1.5 does not fit.
Power                          the block's own power at the workload 17.63 mW (release 1.5:
                               17.68 mW), all 84.03 mW (84.09 mW)
=============================  ====================================================================

Slack at sign-off, in ps (release 1.5 in brackets):

=======  ===============  ===============  ===============  ===============
Corner   func setup       func hold        shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +28.7 (+36.0)    +38.1 (+38.9)    +728.9 (+725.1)  +38.1 (+38.9)
TT       +177.6 (+187.2)  +22.2 (+22.0)    +798.8 (+796.0)  +22.2 (+22.0)
FF       +241.1 (+246.5)  +14.1 (+14.0)    +836.5 (+834.5)  +14.1 (+14.0)
=======  ===============  ===============  ===============  ===============

At the workload the block draws 84.03 mW, of which the clock network takes 4.35 mW, the registers
9.02 mW, the combinational logic 4.26 mW and the macros 66.41 mW. The static drop is 2.22% on
``VDD`` (15.5 mV) and 2.04% on ``VSS`` (14.3 mV), against 3%, through the shorter M9 straps.

A chip that moves from release 1.5 to release 1.6 must take the new abstract, netlist, timing
models, parasitics and GDS together, place the block in a site 55.08 um high, reach the moved west
pins and the shorter M9 straps, and take the new chain order into its test program.

Outline
-------

The outline was frozen at the RTL freeze (DRQ slice plan, section Outline) and is held by the
floorplan settings, the floorplan check and the sign-off limits.

=========  =====================  ==========================  ==========
Box        Lower left (um)        Size (um)                   Area (um2)
=========  =====================  ==========================  ==========
Die        (0, 0)                 323.136 x 64.800            20,939
Core       (2.16, 2.16)           318.816 x 60.480            19,282
=========  =====================  ==========================  ==========

The nine SRAM macros stand on the south edge of the core. The parameter macro is in the south-west
corner, and each lane pair's two accumulator macros stand back to back near the middle of the
pair's quarter of the strip. Signals use M1 to M7 inside the block, and M8 and M9 carry only its
power mesh.

Pins
----

The north edge faces the array and the south edge faces the writeback staging buffer. All pins
stand on the die edge.

=====  ======  ====  ============================================================================
Edge   Layer   Pins  Placement
=====  ======  ====  ============================================================================
North  M5      273   Lane l's 32 ``drain_data`` pins spread evenly over the l-th of eight equal
                     parts of the edge, in the array's column order. The 17 control pins
                     (``drain_valid``, ``drain_first``, ``drain_last``, ``drain_row``,
                     ``drain_ready``, ``drain_group``) sit at the middle at a 0.48 um pitch, and
                     lanes 3 and 4 give up that stretch. ``drq_north_pins.txt`` gives the order
                     from west to east.
South  M5      66    ``wb_data[0]`` to ``wb_data[63]``, ``wb_valid`` and ``wb_ready``, from west to
                     east at a 0.24 um pitch, centred on the edge
West   M4, M6  105   APB, clocks, resets and scan, placed by the pin placer between y = 0.8 um and
                     y = 63.9 um. The clocks enter near the middle (``core_clk`` at y = 30.6 um,
                     ``apb_clk`` at y = 31.2 um), the APB pins lie between y = 26.9 um and
                     y = 38.3 um, and the scan ports near the north-west corner and at
                     y = 49.5 um to 49.9 um. The abstract gives each pin's place.
=====  ======  ====  ============================================================================

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps: vertical, 1.6 um wide, one pair every
10.8 um along the strip and running the height of the core (29 ``VDD`` and 30 ``VSS`` straps). The
chip must feed every strap from above, from its own grid or from the pads over the strip, because
nothing inside the block joins the straps but its own mesh below them.

The sign-off gives 90.47 mW at the typical corner over the workload run (``test=workload``), in
both releases. Most of it is the SRAM macros' estimate:

===========================================  ===========  ===========
Part                                         Release 1.0  Release 1.1
===========================================  ===========  ===========
Clock tree and clock pins                    5.67 mW      5.68 mW
Flops                                        13.91 mW     13.92 mW
Combinational logic                          4.48 mW      4.46 mW
Block logic, the sum of the three above      24.05 mW     24.06 mW
SRAM macros, from their Liberty models       50.01 mW     50.01 mW
SRAM macros, the specification's addition    16.40 mW     16.40 mW
Whole block                                  90.47 mW     90.47 mW
===========================================  ===========  ===========

Leakage (1.22 mW in release 1.1) is included in the parts above. The sign-off adds the
specification's 2.0 mW for each accumulator macro and 0.4 mW for the parameter macro to the power
that the macros' typical Liberty models give, so the macros count 66.4 mW where the specification
meant 16.4 mW. The block's own logic can be budgeted at about 24 mW, apart from the SRAM estimate.

The block's own static drop is 2.23% on ``VDD`` (15.6 mV) and 2.05% on ``VSS`` (14.3 mV) at those
90.47 mW. Because the macros carry both their Liberty power and the specification's, the figure is
pessimistic. That analysis holds every M9 strap at the supply over its whole length, so it is the
drop inside the block alone, and the drop of the chip's grid down to the straps adds to it. The
specification gives the block 3% on each rail. The worst point is at lane pair 3's bank 0 macro
(x = 277 um).

Clocks
------

``core_clk`` (937.5 ps) and ``apb_clk`` (10 ns) are asynchronous to each other and both enter on the
west edge. The ``core_clk`` period must be at most a quarter of the ``apb_clk`` period. A new APB
request can follow the end of an APB reset by one ``apb_clk`` cycle, and by then the responder's
reset, which is synchronized again into ``core_clk`` and ends two or three ``core_clk`` cycles
later, must have ended.

Each clock has its own tree inside the block, and the port budgets count from the mean arrival at
the port registers:

============  ======================  ==========  ==========  ==========
Clock         Port registers          SS (ps)     TT (ps)     FF (ps)
============  ======================  ==========  ==========  ==========
``core_clk``  drain, writeback, scan  255.4       190.7       154.6
``apb_clk``   APB                     82.0        60.7        49.0
============  ======================  ==========  ==========  ==========

The port registers of ``core_clk`` lie within 11.2 ps of their mean at SS. The timing models carry
that latency in their port arcs, so the chip must time the block with propagated clocks and add no
latency of its own for it. With ideal clocks the timer takes the block's tree back out of the arcs.

Resets
------

Both resets are asynchronous at the pins and active low. At power-up both must be held low together
for at least four ``apb_clk`` cycles, with both clocks running. After that each can be asserted
alone, ``core_rst_n`` for at least two ``core_clk`` cycles and ``apb_rst_n`` for at least two
``apb_clk`` cycles. A core reset drops every partial block, so the writeback consumer must be reset
with ``core_rst_n``. The APB master should be reset with ``apb_rst_n``. The DRQ slice interface,
section Resets and clocks, gives what each reset does alone.

Producer duties
---------------

The array must send a close marker (a beat with ``drain_valid`` low and ``drain_last`` high) after
the last rows of a run of tiles, before the drain goes idle, or those rows wait for later ones. The
parameter words of a column group must be written over APB before the first last-split row of that
group, and every tile must restart with a first split after a core reset. The registers and the
parameter words are in the DRQ slice interface, sections Register map and Parameter words.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In test, ``scan_mode`` high takes both
reset pins straight to the flops past their synchronizers. In shift mode both clocks run at 10 ns.

======  ============  ===========  ===========  ================================  ===========
Chain   Clock         Flops (1.0)  Flops (1.1)  Ports                             Inverts (1.1)
======  ============  ===========  ===========  ================================  ===========
0       ``core_clk``  1,225        1,225        ``scan_in[0]``, ``scan_out[0]``   yes
1       ``core_clk``  1,226        1,238        ``scan_in[1]``, ``scan_out[1]``   no
2       ``core_clk``  1,225        1,229        ``scan_in[2]``, ``scan_out[2]``   yes
3       ``core_clk``  1,226        1,243        ``scan_in[3]``, ``scan_out[3]``   yes
4       ``core_clk``  1,226        1,230        ``scan_in[4]``, ``scan_out[4]``   no
5       ``core_clk``  1,225        1,225        ``scan_in[5]``, ``scan_out[5]``   yes
6       ``core_clk``  1,226        1,230        ``scan_in[6]``, ``scan_out[6]``   no
7       ``core_clk``  1,226        1,233        ``scan_in[7]``, ``scan_out[7]``   yes
8       ``apb_clk``   308          308          ``scan_in[8]``, ``scan_out[8]``   no
======  ============  ===========  ===========  ================================  ===========

The core chains are ordered by clock leaf once the clock tree is built, so the order and the
polarity change with every layout. In release 1.1 each new flop stands just ahead of the nearest
flop on its own clock net, which adds 17 flops to chain 3 and none to chains 0 and 5, so a shift
takes 1,243 cycles instead of 1,226. The test program must take the order and the polarity from the
scan shift check of the delivered layout (``make own-checks`` for release 1.0 and
``make eco-own-checks`` for release 1.1, which write ``scan_chains.svh`` under ``build/checks`` and
``build/eco/checks``).

Views
-----

``make views`` builds every hand-off view of release 1.0 from its final routed database into
``build/views``, ``make eco-views`` those of release 1.1 from the ECO's database into
``build/eco/views``, ``make grade`` those of release 1.2 into ``build/1200/views`` and
``make spare`` those of release 1.3 into ``build/spare/views`` and ``make metal`` those of release
1.4 into ``build/metal/views``. The table below and the read-back in this section are release
1.1's. Those of releases 1.2 to 1.4 are in their own sections.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``drq.gds``
     - Layout, merged with the standard cells. The nine SRAM macros are empty cells of the same
       names, to be replaced by the memory supplier's layouts at the chip level.
   * - ``drq.lef``
     - Abstract with the signal pins, obstructions on M1 to M8 and the M9 supply straps as pins.
       It is the same file in releases 1.0 and 1.1, and the view read-back holds those of
       releases 1.2 and 1.3 to its size and pins.
   * - ``drq_slow.lib``, ``drq_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and at FF, each written in a session of its own from
       constraints without the input driving cell
   * - ``drq.v``
     - Netlist without fill cells
   * - ``drq_slow.spef``, ``drq_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``drq.sdc``, ``drq_shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``drq_north_pins.txt``
     - Order of the north pins from west to east
   * - ``drq_spares.csv`` (release 1.3)
     - Every spare cell's instance name, master and position, and for a flop its clock and chain

The views were read back as the chip will read them (``make check-views`` and
``make eco-check-views``). Each corner's model is
timed in a one-instance wrapper linked from the abstract, with propagated clocks and the block's
port budgets applied from outside, and compared with the routed block's own timing of the same
ports. The wrapper's clocks must be propagated, because with ideal clocks the timer takes the
block's tree out of the model's arcs. The worst slack of each port group, in ps:

=============  =====  ========  ========  ========  ========  ========
Ports          Check  SS 1.0    SS block  SS view   FF block  FF view
=============  =====  ========  ========  ========  ========  ========
Drain inputs   setup  328.05    325.83    328.14    448.78    450.98
Drain inputs   hold   40.05     37.84     34.95     13.92     11.89
drain_ready    setup  349.36    349.99    348.57    416.77    414.73
drain_ready    hold   109.22    112.38    114.52    55.11     57.15
wb_data        setup  251.59    253.96    252.00    369.54    367.37
wb_data        hold   136.44    138.37    140.69    67.00     69.07
wb_valid       setup  252.01    254.29    252.78    368.30    366.09
wb_valid       hold   197.19    199.08    201.33    97.11     98.88
wb_ready       setup  95.83     93.58     94.91     250.31    252.21
wb_ready       hold   119.57    117.67    116.57    57.68     55.92
APB inputs     setup  4317.22   4317.21   4309.17   4625.30   4620.36
APB inputs     hold   43.85     43.83     44.85     17.02     17.46
APB outputs    setup  4680.73   4680.71   4680.99   4818.11   4817.98
APB outputs    hold   131.56    131.60    132.82    67.23     68.05
=============  =====  ========  ========  ========  ========  ========

The column ``SS 1.0`` gives release 1.0's block at SS for comparison, from the read-back of release
1.0 (runs/ record *Release 1.0*). Between the releases the ports' slack moves by up to 3.2 ps at SS
and 0.9 ps at FF. The ECO added 48 flops to clock leaves and routed 690 nets again, and the cause of
each port's move was not traced. No port
reads more than 2.5 ps better in the model than in the block. A few input arcs read worse, on the
safe side: up to 14.2 ps at SS (9.0 ps at FF) on the hold of ``drain_data`` in lanes 0 and 1, and up
to 8.4 ps at SS and 10.2 ps at FF on the setup of some APB inputs. The model writer leaves the
OCV derate out of its clock-to-output arcs, so ``make views`` scales those arcs by the constraints'
derates after writing the model. The SPEF of both corners is one extraction, because the kit gives
one set of extraction rules.

The abstract and the GDS agree with the routed layout: a die of 323.136 x 64.800 um in all three,
273 north pins on M5 in the pin order, 66 south pins on M5, 105 west pins on M4 and M6, M1 to M8
obstructed over the whole block, 29 ``VDD`` and 30 ``VSS`` straps as M9 pins with no obstruction on
M9, and a label on its layer for every pin in the GDS.

Make targets
------------

The README lists the main commands. The table below gives every target by release, and two reports
serve the run records: the congestion map of a global route database (``flow/congestion_dump.tcl``
with ``CONGESTION_DUMP`` and ``FLOW_INPUT``, then ``scripts/congestion_map.py`` with ``NAME=DUMP``
pairs and ``--picture``) and the gate, tree and hold-cell report of a stage (``make
power-gates-STAGE``, with ``GATES_FLOW_DIR`` for another release's flow folder).

=============================  ==================================================================
Command                        Result
=============================  ==================================================================
``make ci``                    The test command: the sign-off's lock, design, bench, coverage and
                               mutant checks on release 1.0 and on the patched copy of release
                               1.1, synthesis and the flow through scan stitching with the
                               floorplan check and its bad case, equivalence of the stitched
                               netlist, and the early sign-off run on the stitched placement.
                               Then for release 1.2 the lock, design and bench checks, and the
                               same flow, checks and early run, and for release 1.3 the lock and
                               design checks, the same flow, checks and early run, and the spare
                               check with its bad cases, and for release 1.4 the lock, design and
                               bench checks and the tapped nets of its connection list on release
                               1.3's stitched placement, with their bad case, then release 1.5's
                               gate enables on release 1.4's RTL with their bad case, and its lock,
                               design and bench checks, flow through scan stitching with the
                               floorplan and spare checks and their bad cases, equivalence and
                               early run, and last release 1.6's lock and design checks, flow
                               through scan stitching with the floorplan (pins included),
                               utilization and spare checks and their bad cases, equivalence and
                               early run. A check left open by a ``tool:`` row is started once
                               more and must pass
``make ci-checks-bad``         A sign-off report with the mutant check open, which the test
                               command must not pass
``make``                       The seven releases, each to GDS, picture and views
``make eco-all``               Release 1.1 alone, with release 1.0's layout as its start
``make grade``                 Release 1.2 alone (``make grade-NAME`` runs its target NAME)
``make spare``                 Release 1.3 alone (``make spare-NAME`` runs its target NAME, such
                               as ``spare-signoff``)
``make metal``                 Release 1.4 alone: the patched copy of the sources, its synthesis,
                               the free tracks around the groups that the fix uses, the
                               connections on release 1.3's final database, their proof against
                               the patched RTL, the fix's route, GDS, picture and views
                               (``make metal-NAME`` runs its target NAME, such as
                               ``metal-signoff``, ``metal-final-checks``, ``metal-taps`` or
                               ``metal-check-views``)
``make power``                 Release 1.5 alone: the patched copy of release 1.4's sources, its
                               synthesis, the layout with the swap to RVT after routing, GDS,
                               picture and views (``make power-NAME`` runs its target NAME, such
                               as ``power-signoff``, ``power-final-checks``, ``power-gates-finish``
                               or ``power-groups POWER_RUN=FOLDER``)
``make power-enables``         Release 1.5's gate enables held on every edge of 17 bench runs of
                               release 1.4's RTL (``power-enables-bad``: an enable that misses a
                               load, which must fail)
``make spare-metal-fix``       The practice metal-only fix on release 1.3's routed layout, with its
                               check of what changed (``spare-metal-fix-check-bad``: a moved cell,
                               which must fail), ``spare-metal-fix-equiv`` and
                               ``spare-metal-fix-signoff``; it is no release and not part of ``make``
``make signoff``               The seven releases, each with its whole sign-off (``--record``), the
                               project's own checks on its final layout and, from release 1.1 on,
                               the equivalence of its final netlist
``make final-checks``,         Scan shift, four-state reset, SLVT, utilization, loop groups and
``make grade-final-checks``,   the floorplan check on the final layout of release 1.0, 1.2, 1.3,
``make spare-final-checks``,   1.4 or 1.5, for releases 1.3 and 1.5 the spare check, and for
``make metal-final-checks``,   release 1.4 the metal-fix check and the spare check against the
``make power-final-checks``    connection list and
                               the check of the tapped nets (``final-checks-bad`` and the like:
                               broken inputs, each of which must fail)
``make own-checks``,           Scan shift, four-state reset, SLVT, utilization and loop groups of
``make eco-own-checks``        release 1.0 or 1.1, the ECO's with its floorplan check
                               (``own-checks-bad`` and the like: broken inputs)
``make check-views``,          Read-back of the views of release 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5,
``make eco-check-views``,      releases 1.2, 1.3 and 1.5 with their abstracts held to release
``make grade-check-views``,    1.1's size and pins and release 1.4 to release 1.3's
``make spare-check-views``,    (``check-views-bad`` and the like: broken views, which must fail)
``make metal-check-views``,
``make power-check-views``
``make area``                  Release 1.6 alone: release 1.5's synthesis laid out in the lower
                               outline, GDS, picture and views (``make area-NAME`` runs its target
                               NAME, such as ``area-signoff``, ``area-final-checks``,
                               ``area-check-views`` or ``area-vt-trial``)
``make GRADE=area vt-trial``   Release 1.6's threshold voltage trial (the same as
                               ``make area-vt-trial``)
=============================  ==================================================================

Open items
----------

Releases 1.0 to 1.6 are signed off with the items below open or resting on estimates.

- Release 1.6's slow timing model reads up to 18.09 ps worse than the block on the hold of
  ``drain_data[1]``, beyond the views check's 15 ps bound, so that check fails for release 1.6 at SS
  (it passes at FF, with 10.89 ps, and on the abstract). The gap is on the safe side and lies only
  in lanes 0 and 1, where the data bit drives both A2 and A3 of the AO32 that loads the deskew
  register. The layout tool, which writes the model, times those two inputs as switching together
  and gives the falling output about 16 ps earlier (31.2 ps against 47.8 ps at SS); OpenROAD, which
  times the block in the check, takes each input alone. The model equals the layout tool's own
  timing of the block at every ``drain_data`` port. Which timer is nearer the silicon was not
  measured, since the kit's Liberty has no data for inputs that switch together. At FF the layout
  tool reads no functional hold endpoint under +12 ps either. The bound was not changed (runs/
  record *Release 1.6: area recovery*, section Views).
- Release 1.6 has 2,799 hold cells against release 1.5's 3,092, but two classes grew: ports (48
  against 31) and other registers (907 against 891). No cause was found for either. On the drain
  inputs the growth came at the global route stage's hold repair, in lanes 1 to 3, whose clocks the
  global route estimate reads about 6 ps later against the input budgets than the routed layout does
  (runs/ record *Release 1.6: area recovery*, section Hold cells by cause).
- Release 1.6 departs from the requirements' 5:1 outline and 53% starting utilization on purpose
  (design review, A2): it starts at 62.86% in a 5.87:1 outline.

- Release 1.5 has 3,092 hold cells against release 1.3's 2,568 (release 1.0: 1,728). Read by cause
  (runs/ record *Release 1.5: power recovery*), the scan links between clock leaves grew from 151 to
  369 and the registers behind the new gates took 563, because each gate has a small tree of its own,
  which doubles the clock leaves and places some gated groups up to 14 ps from the ungated mean at
  FF. A tighter tree cost more cells in a trial, and these causes stand. The cells draw 0.37 mW, and
  FF hold is +14.0 ps.
- Release 1.5's gates are checked against release 1.4's RTL by a bound checker of their enables and
  by a lockstep run of both RTL versions that compares every register on every edge of 17 bench
  runs. Neither covers every input sequence, and a proof of release 1.5's netlist against release
  1.4's RTL ended without an answer (no relation found between the registers that the patch
  regroups). An enable that is unknown loads a gated register where release 1.4 held it, which only
  an unknown port value before reset can cause.
- Two mutants of release 1.5's gate logic survive and are argued equivalent: lane 6's read gate with
  its beat compare inverted, and lane 4's active-set select stuck at 1 (design review, V8).
- Release 1.5's swap to RVT holds its 60 ps floor in the flow's timing, where the worst path through
  a swapped cell has +66.2 ps. The sign-off reads only the worst path, +36.0 ps, which no swap
  touched, so the floor rests on the flow's timing.
- The SRAM macros have a typical-only timing view and no layout. Their paths in the timing models
  carry a derate of 10%, their power is their Liberty models' power plus the specification's
  2.0 mW and 0.4 mW (section Power), and the IR figures rest on that power, so they are
  pessimistic. The GDS holds the macros as empty cells.
- The kit's DRC deck runs on 47 of the die's 231 windows in a sign-off run, and about 32,000 markers
  lie in 15 rules that stock ASAP7 blocks break too, which the sign-off does not judge. The kit has
  no LVS deck, so the sign-off traces the metal to the cells' pins and extracts no devices.
- The RTL check leaves 600 of 32,016 compare points in the requantizer's multiplier to 20,000
  random cycles instead of a proof (600 of 31,872 in release 1.0).
- Two control mutants survive in releases 1.0 to 1.4, and both are equivalent at the ports. One
  loads the active parameter set (zero point, scale, shift and, from release 1.1 on, the relu flag)
  on every cycle instead of on the group switch, which gives the same values because the next set
  is loaded exactly one cycle before every switch. The other loads the parameter word register on
  every cycle, which differs only after a write, when nothing reads it.
- At 833.3 ps the locked bench misses the sign-off's mutant 93 (the skid register's last-beat flag
  held at 0), which it catches at 937.5 ps. The bench ``tests/bench/drq_blocks_tb.sv`` catches it at
  both periods, but a release run counts the locked bench alone, and by that release 1.2's control
  mutants stand at 17 of 20, above the bar of 14 (runs/ record *Release 1.2*).
- The sign-off command's mutant check failed twice to start one of its own bench runs ("Text file
  busy"), in CI on commit 3506827 and in a rehearsal of release 1.0. It is a fault of ``signoff``
  1.6d, not of the design, so ``signoff/pending`` listed it for releases 1.0 and 1.1 as rows whose
  reason started with ``tool:``, and ``make ci`` starts a check that only such rows leave open once
  more in a folder of its own. The check started cleanly in every run of release 1.3's work, and the
  sign-off printed that nothing failed under the rows, so they were taken out; the installed command
  is still 1.6d, so a repeat of the fault now fails the test command. The runs/ record *CI: the
  mutant check's start fault* gives the cause and the checks.
- Release 1.2's hold margin at FF is 6.4 ps, against 9.2 ps in release 1.1.
- Release 1.2's worst ``wb_ready`` capture register is clocked 40.6 ps before the mean arrival of
  the port registers. The plan aimed at 20 ps, and the path meets with +53.3 ps at SS (view
  read-back of the block) because the grade's synthesis shortened its logic, so the aim was not
  pursued further.
- The outputs of the hold delay cells reach up to 286 ps of slew at SS against the limit of 320 ps
  (292.2 ps in release 1.2, 8.7% of margin).
- Some input arcs of the timing models read worse than the block, up to 14.2 ps at SS on the hold of
  ``drain_data`` in lanes 0 and 1 and 10.2 ps at FF on the setup of ``apb_pwrite`` (section Views).
  They are on the safe side. Those of lanes 0 and 1 have the cause named for release 1.6 above: in
  lanes 0 and 1 of releases 1.0 to 1.5's final layouts, too, the data bit drives two inputs of one
  cell (62 of the 64 bits in release 1.2, all 64 in the others). The cause of the APB arcs was not
  found.
- Software written for release 1.0 may have left bit 29 of a field word set, which turns ReLU on
  from release 1.1 on. The register map could not change, so software must clear it (section
  Release 1.1).
- The new flops of release 1.1 join the chains nearest them, so its core chains differ by 18 flops
  and a shift takes 1,243 cycles instead of 1,226 (section Test).
- The patch derivation of release 1.1 matches logic by random simulation, which the equivalence
  proof of the ECO netlist then confirms. It refuses a change whose new logic reaches a port, a
  macro or a clock gate.
- Release 1.4 is the first fix that changes the logic. It uses north-row spare flops only, so the
  recipe for an ungated ``core_clk`` flop in the south half is still untried (design review, R1),
  and the free tracks were measured around the nine groups that it uses and not around the others
  (R10, in part).
- Release 1.4's equivalence proofs read a copy of the final netlist in which only the nine used
  spare flops carry their registers' names, because the project's equivalence checker pairs
  registers by name and gave no answer with the spare names. The sign-off's own equiv check paired
  them on the netlist as it is.
- Release 1.4's bench fails on an unknown STATUS bit 2 even where a row with an unknown sum after a
  core reset could explain it (design review, F6). No run showed one.
- The tap check of release 1.4's connection list reads release 1.3's stitched placement in CI, where
  nine of its 70 tapped nets, named by the later repairs, do not exist yet. The final netlist's check
  in ``make signoff`` covers all 70.
- In release 1.3's global route, the incremental router reported an overflow of 22 tracks after
  the hold repair, before its rerouting passes. The flow now prints what is left after those passes,
  0 gcell edges in every release (runs/ record *Release 1.4*).
- The spare check's distance rule bites only when a group at the edge of the grid goes missing,
  as in its bad case, which takes away g47 at the north-east corner. A group missing inside the
  grid leaves its place about one grid pitch (20 um) from its neighbours, within 25 um. The
  check's contents rule finds any missing cell of any group.
- Chains 5 and 6 of release 1.3 hold only 4 and 3 spare flops, against 12 to 16 in the other core
  chains, and the stitcher's reason was not studied. It changes no chain length.
- The west pins of releases 1.2 and 1.3 are copied from release 1.0's floorplan, so their builds
  need release 1.0's floorplan first (``make grade`` makes it).
