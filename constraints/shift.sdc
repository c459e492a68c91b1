# Scan shift mode

# Clocks
# The crossings keep the functional core period as their bound, as in func.sdc.
set core_period [expr {[info exists ::env(CORE_CLOCK_PERIOD)] ? $::env(CORE_CLOCK_PERIOD) : 937.5}]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source [file join [file dirname [info script]] common.sdc]

# The tester holds scan_en high to shift, and scan_mode high for the whole test, which takes the
# reset synchronizers out of the reset path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Core clock ports
set core_inputs [get_ports {drain_data[*] drain_row[*] drain_group[*] drain_first drain_last drain_valid wb_ready
    core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {drain_ready wb_data[*] wb_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 2000 {*}$core_edge $core_inputs
set_input_delay -min 0 {*}$core_edge $core_inputs
set_output_delay -max 2000 {*}$core_edge $core_outputs
set_output_delay -min 0 {*}$core_edge $core_outputs

# APB clock ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_rst_n scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay -max 2000 {*}$apb_edge $apb_inputs
set_input_delay -min 0 {*}$apb_edge $apb_inputs
set_output_delay -max 2000 {*}$apb_edge $apb_outputs
set_output_delay -min 0 {*}$apb_edge $apb_outputs
