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
GRADE_VARS = PIN_PLACEMENT_DEF SPARE_PREFIX HOLD_KEEP_PORT_BUFFERS PARAM_WORD_REGISTERS
