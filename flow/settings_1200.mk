# Release 1.2, the 1.2 GHz speed grade. Read after the flow's settings when make runs with GRADE=1200.
# Everything that is not set here is release 1.0's.

LEVEL = drq_1200
BUILD = build/1200

# Sources
# The grade carries release 1.1's function, so it takes the relu-patched copy of the sources.
GRADE_SOURCES = build/eco/src
RTL_FILES = $(addprefix $(GRADE_SOURCES)/,$(sort $(wildcard rtl/*.sv)))

# Function checks in CI
# The grade's sources are release 1.1's, whose coverage and mutants CI judges already. The bench
# runs once more at the grade's clock.
CI_CHECKS = lock,design,bench

# Clock
# core_clk at 1.2 GHz, in ps
export CORE_CLOCK_PERIOD = 833.3

# Libraries
# Synthesis maps to LVT cells, as in release 1.0, to stay inside the utilization window. The layout
# stages may also use SLVT cells where paths need them.
SYNTH_LIB_FILES := $(LIB_FILES)
LIB_FILES += \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_FILES += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Floorplan
# The pin placer follows the netlist, so the west pins come from release 1.0's floorplan, as the
# drop-in footprint needs. The other pins follow the pin order file as in release 1.0.
export PIN_PLACEMENT_DEF = build/flow/floorplan.def
floorplan_files += $(PIN_PLACEMENT_DEF)

# Views
# The abstract keeps release 1.1's size and pins.
FOOTPRINT_LEF = build/eco/views/drq.lef

# Synthesis and every layout stage of the grade are redone when one of these changes.
GRADE_VARS = CORE_CLOCK_PERIOD SYNTH_LIB_FILES LIB_FILES ADDITIONAL_LEFS REPAIR_MAX_FANOUT PIN_PLACEMENT_DEF

# Repair
# The scan enable tree must keep to SCAN_ENABLE_MAX_FANOUT loads on each net, the next level's buffers
# included. The repairs left nets of 66 loads in the grade's tree, so they keep every net to that
# fanout.
export REPAIR_MAX_FANOUT = $(SCAN_ENABLE_MAX_FANOUT)

# Finish
# SLVT cells need fillers of their own implant beside them.
FILL_CELLS += FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
