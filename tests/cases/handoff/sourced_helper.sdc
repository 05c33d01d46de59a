# ---------------------------------------------------------------
# sourced_helper.sdc  Partition SDC tied to sign-off's helper
# ---------------------------------------------------------------
# The commands below are those of a written xdb_port.func.sdc, except
# that the south inputs take their clock reference from the helper.
current_design xdb_port
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay 500.0000 {*}$outside -max [get_ports {s_ig_valid}]
set_input_delay -5.0000 {*}$outside -min [get_ports {s_ig_valid}]
