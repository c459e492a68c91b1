# Flow settings, by stage. Names follow the OpenROAD flow scripts where one exists.

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export LIB_FILES = \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SIGNOFF_SDC_DIR = /opt/signoff

# Synthesis
# Flops are limited to DFFHQN, whose scan twin is SDFH. Clock gates come only from the RTL's wrapper.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*
SYNTH_LIB_FILES = $(LIB_FILES)
synth_vars = LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS SDC_FILE

# Floorplan
# The outline frozen at the RTL freeze, as x and y of its lower left and upper right corners (um). The
# core stands 2.16 um inside the die, which keeps its edge on both the row grid and the M4 tracks of
# the macro pins, and holds the synthesized cells and macros at 53% utilization.
export DIE_AREA = 0 0 323.136 64.8
export CORE_AREA = 2.16 2.16 320.976 62.64
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2.16 2.16
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export NORTH_PIN_ORDER = flow/north_pins.txt
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export NORTH_CONTROL_PITCH = 0.48
export SOUTH_PIN_PITCH = 0.24
export LANES = 8
export ACC_RAM_MASTER = fakeregfile_128x64
export PARAM_RAM_MASTER = fakeram7_64x256
export PARAM_RAM_CHANNEL = 15
# Lane pair and bank of an accumulator macro, from its instance name
export ACC_RAM_REGEXP = \[([0-9]+)\].*u_bank([01])
# Accumulator pins stand clear of the tracks of the layer above them, by this much at their inner edge (um).
export MACRO_PIN_ACCESS_LAYER = M5
export MACRO_PIN_CLEARANCE = 0.008
floorplan_vars = DIE_AREA CORE_AREA PLACE_SITE MACRO_PLACE_HALO IO_PLACER_H IO_PLACER_V \
	NORTH_CONTROL_PITCH SOUTH_PIN_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANES ACC_RAM_MASTER PARAM_RAM_MASTER \
	PARAM_RAM_CHANNEL ACC_RAM_REGEXP MACRO_PIN_ACCESS_LAYER MACRO_PIN_CLEARANCE

# Tap cells
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
tapcell_vars = TAP_CELL_NAME TAPCELL_DISTANCE MACRO_PLACE_HALO

# Power grid
pdn_vars =

# Scan flop swap
export SCAN_SWAP_FROM = DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L
export SCAN_SWAP_TO = SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
scan_swap_vars = SCAN_SWAP_FROM SCAN_SWAP_TO

# Global placement
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
# Flops of the parameter word register, which are held beside the parameter macro
export PARAM_WORD_REGISTERS = u_param_port.param_word*
global_place_vars = PLACE_DENSITY PLACE_SEED PARAM_WORD_REGISTERS PARAM_RAM_MASTER MACRO_PLACE_HALO

# Scan stitching
export SCAN_CHAINS_CORE = 8
export SCAN_COLUMN_WIDTH = 5.4
scan_stitch_vars = SCAN_CHAINS_CORE SCAN_COLUMN_WIDTH
scan_stitch_files = flow/scan.tcl

# Repair
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
resize_vars = PORT_BUFFER_CELL

# Detailed placement and report
# Each lane's accumulate loop ends at its S3 sum register: a format pattern with the lane index.
export LOOP_LANE_REGISTERS = *g_lane\[%d\]*u_accumulate.sum_s3*
detail_place_vars = LOOP_LANE_REGISTERS

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# The hold margin covers what hold loses from the placement and global route estimates to the extracted
# wires, so that few paths are left for the repair on the routed layout.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 5
# The kit's hold delay cells give a hold path its delay in one cell where buffers took three or four.
# They are free only while hold is repaired, and the other fractional drives stay barred.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
cts_files = flow/scan.tcl
cts_vars = SCAN_CHAINS_CORE SCAN_COLUMN_WIDTH FAST_LIB_FILES SHIFT_SDC_FILE CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER MACRO_CLOCK_BUFFER \
	SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS LANES LOOP_LANE_REGISTERS

# Global route
# Share of each layer's tracks kept back from global routing, as layer range and share. M2 and M3
# give the cells' pin access and keep a share for it, the upper layers carry only through wiring.
# M3 keeps less than M2: at the north edge the drain pins come down through M3 into the input
# registers, and a fifth left one edge there over by a track that the detailed router had free.
export ROUTING_LAYER_ADJUSTMENT = M2 0.2 M3 0.15 M4-M7 0.05
# Layers whose share is kept back for the pins of cells, and given back in the die margin
export PIN_ACCESS_LAYERS = M2 M3
export ROUTING_ITERATIONS = 100
global_route_vars = FAST_LIB_FILES SHIFT_SDC_FILE MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ROUTING_ITERATIONS SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS \
	LANES LOOP_LANE_REGISTERS ACC_RAM_MASTER MACRO_PIN_ACCESS_LAYER PIN_ACCESS_LAYERS

# Detailed route
detail_route_vars = FAST_LIB_FILES SHIFT_SDC_FILE MIN_CLOCK_ROUTING_LAYER RCX_RULES LANES LOOP_LANE_REGISTERS

# Timing ECO on the routed layout
export ECO_SETUP_MARGIN = 5
# The flow's final hold read up to 1.6 ps above the sign-off's at FF and up to 0.9 ps at SS over the
# last two layouts (runs/ has the figures), so the last repair keeps 2 ps.
export ECO_HOLD_MARGIN = 2
eco_vars = FAST_LIB_FILES SHIFT_SDC_FILE MIN_CLOCK_ROUTING_LAYER RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_DELAY_CELLS LANES \
	LOOP_LANE_REGISTERS

# Finish
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
# Largest fanout of a net in the scan enable tree, as at the clock tree's leaves
export SCAN_ENABLE_MAX_FANOUT = 64
finish_vars = FAST_LIB_FILES SHIFT_SDC_FILE RCX_RULES FILL_CELLS SCAN_ENABLE_MAX_FANOUT LANES LOOP_LANE_REGISTERS

# GDS merge and picture
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
# The SRAM macros ship without a layout and stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export PICTURE_WIDTH = 1600
