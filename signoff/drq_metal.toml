# Release 1.4: STATUS bit clipped and ID 0x4452_5102, put into release 1.3's routed layout by metal only
include = "signoff/drq_metal.limits.toml"
design = "build/metal/design.json"

[files]
synth = "build/metal/synth/drq.v"
def = "build/metal/flow/6_final.def"
gds = "build/metal/flow/6_final.gds"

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
# The locked bench cannot change, so they stand in a bench of their own.
[[extra_bench]]
top = "drq_relu_cases_tb"
files = ["build/metal/src/tb/drq_model.sv", "build/metal/src/tests/bench/drq_relu_cases_tb.sv"]
plusargs = ["+test=arithmetic", "+test=switch", "+test=resets"]

# BLOCKS after blocks whose beats wait in the writeback skid register, which the locked bench never
# reads there
[[extra_bench]]
top = "drq_blocks_tb"
files = ["build/metal/src/tb/drq_model.sv", "build/metal/src/tests/bench/drq_blocks_tb.sv"]
plusargs = ["+test=skid", "+test=stalls"]

[power]
workload = "test=workload"

# Spare gates with constant outputs, by instance name: those of release 1.3 (see signoff/drq_spare.toml)
# less the 48 gates and 9 flops that the fix uses, which eco/clip_connections.txt lists. The list stands
# as a comment for the reason given there.
