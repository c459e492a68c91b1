# Release 1.6, release 1.5's function laid out in a lower outline of the same length. Read after the
# flow's settings when make runs with GRADE=area. Everything that is not set here is release 1.5's.

include flow/settings_power.mk

LEVEL = drq_area
BUILD = build/area

# Sources
# Release 1.5's patched copy and its synthesis at 937.5 ps, so the layout starts from that netlist.
GRADE_SOURCES = build/power/src
RTL_FILES = $(addprefix $(GRADE_SOURCES)/,$(sort $(wildcard rtl/*.sv)))
SHARED_SYNTH_DIR = build/power/synth

# Function checks in CI
# Release 1.5's CI already runs the bench on these sources at this clock.
CI_CHECKS = lock,design

# Floorplan
# The same length, 323.136 um, at most 204 rows of 0.27 um high, with the core 2.16 um inside the die
# as before (doc/plan.rst, section Area recovery in a shorter outline).
export DIE_AREA = 0 0 323.136 55.08
export CORE_AREA = 2.16 2.16 320.976 52.92
# The channel east of the parameter macro widens from 15 um, and pair 0 moves east with it.
export PARAM_RAM_CHANNEL = 24

# Global placement
# The parameter word register takes a region in the channel beside the macro's pins, above the
# accumulator macros' height, instead of the rows above the macro, which the lower core leaves six
# rows high.
export PARAM_WORD_REGION = channel
global_place_vars += PARAM_WORD_REGION ACC_RAM_MASTER

# Threshold voltage swap
# Release 1.5's swap stays, since it saves at least 0.1 mW of logic power at the workload against the
# same routed layout finished without it (make area-vt-trial).

# Own checks
# The outline departs from the 5:1 of releases 1.0 to 1.5, and the floorplan starts denser.
export CHECK_ASPECT = 5.867
export CHECK_UTILIZATION = 62.9
# North and south pins keep release 1.0's x positions, layers and widths.
export CHECK_PIN_REFERENCE_DEF = build/flow/6_final.def

# Views
# The abstract has release 1.6's own size, so it is not held to an earlier release's footprint, but it
# keeps release 1.0's pins on their edges.
FOOTPRINT_LEF =
PIN_REFERENCE_LEF = build/views/drq.lef

# Scan order
# The chains take the registers behind each clock gate one after another once the tree is built.
export SCAN_GATE_ORDER = 1
cts_vars += SCAN_GATE_ORDER

# Clock tree
# The macros' clock buffers are as strong as the tree's leaf buffers. A BUFx4 took 44 ps at FF to
# drive a macro's two clock pins, so the macros were clocked about 30 ps after the registers that
# write them (runs/ record Release 1.6: area recovery).
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Hold
# No delay cell may stand ahead of an input port buffer, which must stay LVT (runs/ record Release 1.6:
# area recovery).
export HOLD_KEEP_PORT_NETS = 1
GRADE_VARS += HOLD_KEEP_PORT_NETS
