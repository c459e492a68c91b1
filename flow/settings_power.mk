# Release 1.5, release 1.4's function with clock gates, laid out anew with release 1.3's floorplan and
# spare scheme. Read after the flow's settings when make runs with GRADE=power. Everything that is not
# set here is release 1.3's.

include flow/settings_spare.mk

LEVEL = drq_power
BUILD = build/power

# Sources
# The patched copy of release 1.4 is synthesized at 937.5 ps with release 1.0's settings.
GRADE_SOURCES = build/power/src
RTL_FILES = $(addprefix $(GRADE_SOURCES)/,$(sort $(wildcard rtl/*.sv)))
SHARED_SYNTH_DIR =

# Function checks in CI
CI_CHECKS = lock,design,bench

# Global placement
# The parameter word register is held beside the parameter macro under its new name.
export PARAM_WORD_REGISTERS = u_param_port.g_word*

# Synthesis and every layout stage are redone when one of these changes.
GRADE_VARS = PIN_PLACEMENT_DEF SPARE_PREFIX HOLD_KEEP_PORT_BUFFERS PARAM_WORD_REGISTERS ADDITIONAL_LEFS LIB_FILES

# Libraries
# Synthesis and the repairs map to LVT cells as before. The RVT cells are read at every stage, barred
# from the repairs and taken only by the swap after routing.
SYNTH_LIB_FILES := $(LIB_FILES)
LIB_FILES += \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
GDS_FILES += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
DONT_USE_CELLS += *_ASAP7_75t_R

# Threshold voltage swap after routing
# Cells whose worst path has at least each threshold in turn go to RVT, and no swapped cell may stay on
# a path under the floor. The floor is 5 ps above the 60 ps that the plan holds, for what the flow's
# extraction reads better than the sign-off's.
VT_STAGE = vt_swap
export VT_SWAP_FLOOR = 65
export VT_SWAP_THRESHOLDS = 300 200 150 120
vt_swap_vars = FAST_LIB_FILES SHIFT_SDC_FILE RCX_RULES VT_SWAP_FLOOR VT_SWAP_THRESHOLDS

# Finish
# RVT cells need fillers of their own implant beside them.
FILL_CELLS += FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
