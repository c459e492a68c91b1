# Release 1.6: release 1.5's function in a lower outline of the same length, 323.136 x 55.08 um, with
# release 1.5's clock gates and release 1.3's spare scheme, laid out from release 1.5's synthesis
include = "signoff/drq_area.limits.toml"
design = "build/area/design.json"

# Flow folder of the layout; the threshold voltage trial points it at the layout without the swap
[vars]
flow = "build/area/flow"

[files]
synth = "build/power/synth/drq.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Reset pins in functional mode: asynchronous, bounded by their crossing entry below
[[timing.port]]
name = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Scan ports in functional mode: static while scan_en is low and unobserved, but each gets a budget
# of a tenth of the core period at its chain's clock, so that no endpoint is left open once the chains are
# stitched
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.094]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.094]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_responder.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.sampled"]
reason = "the responder takes its reset from the APB domain's synchronized reset, synchronized again into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.staging"]
reason = "held stable while the request is high, and captured only on the cycle the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_responder.ack_error", "u_responder.ack_rdata"]
reason = "held stable while the acknowledge is high, and sampled only after the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Cases of the independent review of the relu change (design review, section Release 1.1: ReLU).
# The locked bench cannot change, so they stand in a bench of their own. Its test=fields switches
# groups around release 1.5's parameter-set gates, back to back, after resets and after rewrites of a
# held group's field word. The two mutants that survive in the gates' logic are equivalent (design
# review, section Release 1.5), and this test exercises the cases that would tell them apart.
[[extra_bench]]
top = "drq_relu_cases_tb"
files = ["build/power/src/tb/drq_model.sv", "build/power/src/tests/bench/drq_relu_cases_tb.sv"]
plusargs = ["+test=arithmetic", "+test=switch", "+test=resets", "+test=fields"]

# BLOCKS after blocks whose beats wait in the writeback skid register, which the locked bench never
# reads there
[[extra_bench]]
top = "drq_blocks_tb"
files = ["build/power/src/tb/drq_model.sv", "build/power/src/tests/bench/drq_blocks_tb.sv"]
plusargs = ["+test=skid", "+test=stalls"]

[power]
workload = "test=workload"

# Spare gates with constant outputs, by instance name, NN from 00 to 47 (48 groups, 624 gates):
#   spare_gNN_inv0 spare_gNN_inv1 spare_gNN_nand0 spare_gNN_nand1 spare_gNN_nor0 spare_gNN_nor1
#   spare_gNN_aoi0 spare_gNN_aoi1 spare_gNN_oai0 spare_gNN_oai1 spare_gNN_xor0 spare_gNN_buf0
#   spare_gNN_hold0, and the tie cell spare_gNN_tie, whose output is the group's net spare_gNN_tielo
# Reason: spare cells for metal-only fixes. Every gate input is on its group's tie net and no gate
# output has a net, so these outputs never switch until a fix connects them. The list stands here as
# a comment and not as [[allow]] entries: the structure check takes tied-off cells for spares and
# finds nothing to allow, and an allowed name that matches no finding fails the check (runs/ record
# Release 1.3: one layout with spare cells, run 3). The spare check (scripts/check_spares.tcl) holds
# each of these cells to its tie net and its open output.
