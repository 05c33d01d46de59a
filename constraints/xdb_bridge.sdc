# ---------------------------------------------------------------
# xdb_bridge.sdc  Bridge constraints, both modes
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
set clk_period  [dict get {func 1000 scan 10000} $sdc_mode]
set pclk_period 10000
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ---------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------
# scan_mode is static: it bypasses the reset synchronizers in scan and is
# tied off in functional use.
set_case_analysis [dict get {func 0 scan 1} $sdc_mode] [get_ports scan_mode]
# Functional use never shifts, so scan_en is held low there. In scan it
# stays free, so that shift and capture paths are both timed.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The partitions drive the fabric header's reserved bits (n_ig_hdr
# 165:160, zero when sent) from tie cells, which their timing views
# cannot show. Without this the top's copies of those bits would be
# unconstrained endpoints.
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  for {set bit 160} {$bit <= 165} {incr bit} {
    set_case_analysis 0 [get_pins "$partition/n_ig_hdr\[$bit\]"]
  }
}

# ---------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------
# South edge (transaction layers)
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set south_in  [get_ports -filter "direction == input"  s_*]
set south_out [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$core_clock -max 400 $south_in
set_input_delay  {*}$core_clock -min 0   $south_in
set_output_delay {*}$core_clock -max 400 $south_out
set_output_delay {*}$core_clock -min 0   $south_out

# ---------------------------------------------------------------
# North edge (crossbar)
# ---------------------------------------------------------------
set north_in  [get_ports -filter "direction == input"  n_*]
set north_out [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$core_clock -max 550 $north_in
set_input_delay  {*}$core_clock -min 0   $north_in
set_output_delay {*}$core_clock -max 550 $north_out
set_output_delay {*}$core_clock -min 0   $north_out

# ---------------------------------------------------------------
# APB (pclk)
# ---------------------------------------------------------------
set apb_clock [at_mean_arrival pclk]
set apb_in  [get_ports -filter "direction == input"  apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_clock -max 4000 $apb_in
set_input_delay  {*}$apb_clock -min 0    $apb_in
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0    $apb_out

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------
# Chains 0 to 16 shift on clk, chain 17 on pclk. The ports sit at the
# spine's south end beside the south ports and get their budget.
set scan_core_in  [get_ports scan_en]
set scan_core_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 400 $scan_core_in
set_input_delay  {*}$core_clock -min 0   $scan_core_in
set_output_delay {*}$core_clock -max 400 $scan_core_out
set_output_delay {*}$core_clock -min 0   $scan_core_out

set_input_delay  {*}$apb_clock -max 4000 [get_ports {scan_in[17]}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_clock -min 0    [get_ports {scan_out[17]}]

# ---------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a level handshake whose
# address and data stay stable while the request is open, so only the
# delay is bounded (one clk period, well inside the two-flop
# synchronizer's settling time) and hold is not checked. In scan the
# tester runs clk at 10 ns, and scan_en reaches the APB chain's flops
# across this bound, so the bound follows the clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Same crossings: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# rst_n and preset_n are asynchronous. They clear the reset
# synchronizers and, in scan, pass the bypass, so their delay is
# bounded by one period of the clock they reset and hold is not checked.
# The input delays only make the ports startpoints of their clocks, so
# that the bounds apply to every check behind them, the partitions' reset
# pins included.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports preset_n]
# Same resets: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n preset_n}]
