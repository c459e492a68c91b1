# Functional mode

# Clocks
# Release 1.0 runs core_clk at 937.5 ps. The 1.2 GHz speed grade sets CORE_CLOCK_PERIOD (ps) to its own
# period, and the crossings' bounds follow it.
set core_period [expr {[info exists ::env(CORE_CLOCK_PERIOD)] ? $::env(CORE_CLOCK_PERIOD) : 937.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source [file join [file dirname [info script]] common.sdc]

# Scan is idle in functional operation, so the scan enable and the reset bypass are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Drain interface
set drain_inputs [get_ports {drain_data[*] drain_row[*] drain_group[*] drain_first drain_last drain_valid}]
set_input_delay -max 330 {*}$core_edge $drain_inputs
set_input_delay -min 0 {*}$core_edge $drain_inputs
set_output_delay -max 420 {*}$core_edge [get_ports drain_ready]
set_output_delay -min 0 {*}$core_edge [get_ports drain_ready]

# Writeback interface
set_input_delay -max 470 {*}$core_edge [get_ports wb_ready]
set_input_delay -min 0 {*}$core_edge [get_ports wb_ready]
set_output_delay -max 420 {*}$core_edge [get_ports {wb_data[*] wb_valid}]
set_output_delay -min 0 {*}$core_edge [get_ports {wb_data[*] wb_valid}]

# APB interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 5000 {*}$apb_edge $apb_inputs
set_input_delay -min 0 {*}$apb_edge $apb_inputs
set_output_delay -max 5000 {*}$apb_edge $apb_outputs
set_output_delay -min 0 {*}$apb_edge $apb_outputs

# Resets
set_input_delay 0 {*}$core_edge [get_ports core_rst_n]
set_input_delay 0 {*}$apb_edge [get_ports apb_rst_n]

# The reset pins are asynchronous and reach only the first stage of their two-flop synchronizers
# while scan_mode is low. Their paths are bounded to one core period instead of timed to an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]

# Hold is not checked on the reset pins, because the synchronizer absorbs an arrival at any time.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Scan ports
# They are static in functional operation. Each gets 94 ps, a tenth of release 1.0's core period, at
# its chain's clock, so that the chain ends are constrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 94 {*}$core_edge $core_scan_inputs
set_input_delay -min 0 {*}$core_edge $core_scan_inputs
set_output_delay -max 94 {*}$core_edge $core_scan_outputs
set_output_delay -min 0 {*}$core_edge $core_scan_outputs
set_input_delay -max 94 {*}$apb_edge [get_ports {scan_in[8]}]
set_input_delay -min 0 {*}$apb_edge [get_ports {scan_in[8]}]
set_output_delay -max 94 {*}$apb_edge [get_ports {scan_out[8]}]
set_output_delay -min 0 {*}$apb_edge [get_ports {scan_out[8]}]
