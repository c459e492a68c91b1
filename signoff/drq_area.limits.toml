kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["drain_ready"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 10.0

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["wb_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Release 1.6 is lower than release 1.0, so only the edge and order of every pin are kept
[frozen]
start = "build/flow/6_final.def"
keep = ["pin_order"]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 0.4

[[goal]]
figure = "bench_rows_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
min = 9
max = 9

# Release 1.6: at least 15% below release 1.0's outline of 20,940 um2
[[goal]]
figure = "die_area_um2"
max = 17800

# Release 1.6: the block's own power at the workload, within 5% of release 1.5's 17.68 mW; the macros are outside it
[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.6

# Each spare group has one delay cell for a later metal fix, so hold at FF keeps release 1.3's margin
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0092

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0092
