# ---------------------------------------------------------------
# unknown_port.sdc  Partition SDC naming a port it lacks
# ---------------------------------------------------------------
# s_ig_valid_q is no port of xdb_port. OpenSTA only warns about the
# name and drops the load, so the read-back must fail on the warning.
current_design xdb_port
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max [get_ports {s_ig_valid}]
set_input_delay -5.0000 -clock [get_clocks {clk}] -min [get_ports {s_ig_valid}]
set_load -pin_load 3.0000 [get_ports {s_ig_valid_q}]
