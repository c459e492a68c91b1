# Release 1.1: the relu ECO on the routed database of release 1.0, judged by the same limits
include = "signoff/drq.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/drq.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["outline", "pins", "pin_order", "placement"]
# Written from the ECO stage's list of removed cells (reports/relu_removed.txt)
except = [
    "_51087_", "_51090_", "_51091_", "_51092_", "_51093_", "_51094_", "_51095_", "_51096_",
    "_51097_", "_51098_", "_51121_", "_51123_", "_51124_", "_51127_", "_51128_", "_51129_",
    "_51130_", "_51131_", "_51132_", "_51133_", "_51134_", "_51155_", "_51157_", "_51233_",
    "_51234_", "_51236_", "_51237_", "_51238_", "_51239_", "_51240_", "_51241_", "_51265_",
    "_51266_", "_51269_", "_51270_", "_51271_", "_51272_", "_51274_", "_51275_", "_51276_",
    "_51277_", "_51298_", "_51299_", "_51300_", "_51303_", "_51304_", "_51305_", "_51306_",
    "_51308_", "_51309_", "_51311_", "_51312_", "_51336_", "_51337_", "_51340_", "_51341_",
    "_51342_", "_51343_", "_51344_", "_51345_", "_51347_", "_51348_", "_51372_", "_51373_",
    "_51376_", "_51377_", "_51378_", "_51379_", "_51380_", "_51381_", "_51382_", "_51383_",
    "_51404_", "_51406_", "_51410_", "_51411_", "_51412_", "_51413_", "_51414_", "_51415_",
    "_51416_", "_51417_", "hold10853", "hold10956", "hold10972", "hold10997", "hold11000",
    "hold11003"
]
reason = "the old S8 logic and its hold cells, which fed only the transposer input registers whose inputs the patch replaces, are removed as dead logic"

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
# of a tenth of the core period at its chain's clock, so that no endpoint is left open once the
# chains are stitched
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
files = ["build/eco/src/tb/drq_model.sv", "tests/bench/drq_relu_cases_tb.sv"]
plusargs = ["+test=arithmetic", "+test=switch", "+test=resets"]

# BLOCKS after blocks whose beats wait in the writeback skid register, which the locked bench never
# reads there
[[extra_bench]]
top = "drq_blocks_tb"
files = ["build/eco/src/tb/drq_model.sv", "tests/bench/drq_blocks_tb.sv"]
plusargs = ["+test=skid", "+test=stalls"]

[power]
workload = "test=workload"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# Twice the patch's 269 synthesized cells (221 logic cells and 48 registers)
[[goal]]
figure = "cells_added"
max = 538

[[goal]]
figure = "bench_latency_cycles"
min = 9
max = 9

[[goal]]
figure = "nets_rerouted"
