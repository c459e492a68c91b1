# Release 1.3, release 1.1's function laid out with spare cells. Read after the flow's settings when make
# runs with GRADE=spare. Everything that is not set here is release 1.0's.

LEVEL = drq_spare
BUILD = build/spare

# Sources
# The patched copy of release 1.1. Its synthesis at 937.5 ps with release 1.0's settings is release 1.1's
# own, so the layout starts from that netlist rather than running it again.
GRADE_SOURCES = build/eco/src
RTL_FILES = $(addprefix $(GRADE_SOURCES)/,$(sort $(wildcard rtl/*.sv)))
SHARED_SYNTH_DIR = build/eco/synth

# Function checks in CI
# Release 1.1's CI already runs the bench, coverage and mutants on these sources at this clock.
CI_CHECKS = lock,design

# Floorplan
# The west pins come from release 1.0's floorplan, as for the grade.
export PIN_PLACEMENT_DEF = build/flow/floorplan.def
floorplan_files += $(PIN_PLACEMENT_DEF)

# Spare cells
# Groups on an even grid of columns along the strip and rows across it, each with the kinds and masters
# below. The spare flops come first in the list of flops, then the tie cell.
SPARE_STAGE = spares
export SPARE_PREFIX = spare
export SPARE_GRID = 16 3
export SPARE_CELLS = inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L \
	nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L aoi0 AOI22x1_ASAP7_75t_L aoi1 AOI22x1_ASAP7_75t_L \
	oai0 OAI22x1_ASAP7_75t_L oai1 OAI22x1_ASAP7_75t_L xor0 XOR2x1_ASAP7_75t_L buf0 BUFx2_ASAP7_75t_L \
	hold0 HB4xp67_ASAP7_75t_L flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
export SPARE_FLOPS = flop0 flop1
export SPARE_TIE = tie
# Near, aimed and far distance of a group from the accumulator macros' pins (um)
export SPARE_PIN_DISTANCE = 10 12.5 15
# Least distance between two group centres where a group leaves a macro (um)
export SPARE_MIN_SPACING = 6
export SPARE_BLOCKAGE_MARGIN = 2.16
export SPARE_BLOCKAGE_DENSITY = 60
export SPARE_GATE_REGEXP = g_lane\[([0-9]+)\].*u_(accumulate|requantize)_gate
export SPARE_MAX_DISTANCE = 25
spares_vars = SPARE_PREFIX SPARE_GRID SPARE_CELLS SPARE_FLOPS SPARE_TIE SPARE_PIN_DISTANCE SPARE_MIN_SPACING \
	SPARE_BLOCKAGE_MARGIN SPARE_BLOCKAGE_DENSITY SPARE_GATE_REGEXP MACRO_PLACE_HALO ACC_RAM_MASTER ACC_RAM_REGEXP \
	PARAM_RAM_MASTER

# Views
# The abstract keeps release 1.1's size and pins.
FOOTPRINT_LEF = build/eco/views/drq.lef

# Synthesis and every layout stage are redone when one of these changes.
GRADE_VARS = PIN_PLACEMENT_DEF SPARE_PREFIX HOLD_KEEP_PORT_BUFFERS

# Hold
# A metal fix has only one delay cell a group for hold, so the layout keeps hold at FF at least at
# release 1.1's +9.2 ps. The flow's final hold read up to 1.6 ps above the sign-off's at FF, so both
# repairs keep 12 ps.
export HOLD_MARGIN = 12
export ECO_HOLD_MARGIN = 12

# Global route demand at the spare groups, judged before detailed routing
SPARE_CONGESTION_REPORT = $(FLOW_DIR)/reports/spare_congestion.rpt
export SPARE_CONGESTION_REPORT

# Own checks
# The utilization at the floorplan counts the spare groups, which the stage after the power grid adds.
UTILIZATION_STAGE = spares

# Input port buffers stay buffers through hold repair, so that the timing models read the block's
# input hold within the views check's bound.
export HOLD_KEEP_PORT_BUFFERS = 1

# Practice metal-only fix (make spare-metal-fix)
# Two spare inverters in front of D of a register of lane 5's requantizer, from the group nearest it.
# The register keeps its function, so the same bench and proofs apply. A fix may change wires and vias
# of these layers only.
export METAL_FIX_NAME = fix1
export METAL_FIX_REGISTER = g_lane[5].u_lane.u_requantize.relu_s6$$_DFF_P_
export METAL_FIX_GATES = inv0 inv1
METAL_FIX_LAYERS = M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6
metal_fix_vars = METAL_FIX_NAME METAL_FIX_REGISTER METAL_FIX_GATES SPARE_PREFIX

# Release 1.4 (make metal)
# The fix's connection list names the cells; the timing report follows the chain from lane 7's clip
# register to the flag.
export CLIP_CHAIN_START = spare_g44_flop0
export CLIP_FLAG = spare_g08_flop0
