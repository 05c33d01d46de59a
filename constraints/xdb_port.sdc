# ---------------------------------------------------------------
# xdb_port.sdc  Port partition constraints, both modes
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------
set clk_period [dict get {func 1000 scan 10000} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------
# scan_mode is static: it bypasses the reset synchronizer in scan and is
# tied off in functional use.
set_case_analysis [dict get {func 0 scan 1} $sdc_mode] [get_ports scan_mode]
# Functional use never shifts, so scan_en is held low there. In scan it
# stays free, so that shift and capture paths are both timed.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------
# The timing views are written without a driver, because the arcs would
# otherwise carry the driver's delay and the top would count it twice.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------
# South edge (transaction layer)
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The budgets are those that the flat run of the final layouts leaves the
# partition (specification, Partition budgets): the top's port buffers,
# hold cells and channel wiring take more than first planned, and inputs
# may arrive up to a few picoseconds before the mean clock arrival.
set south_in  [get_ports -filter "direction == input"  s_*]
set south_out [get_ports -filter "direction == output" s_*]
set_input_delay  {*}$outside -max 500 $south_in
set_input_delay  {*}$outside -min -5  $south_in
set_output_delay {*}$outside -max 450 $south_out
set_output_delay {*}$outside -min 0   $south_out

# ---------------------------------------------------------------
# North edge (crossbar)
# ---------------------------------------------------------------
set north_in  [get_ports -filter "direction == input"  n_*]
set north_out [get_ports -filter "direction == output" n_*]
set_input_delay  {*}$outside -max 650 $north_in
set_input_delay  {*}$outside -min -5  $north_in
set_output_delay {*}$outside -max 600 $north_out
set_output_delay {*}$outside -min 0   $north_out

# ---------------------------------------------------------------
# Spine side: configuration, events, errors, scan
# ---------------------------------------------------------------
# The spine's event and error registers sit close to the partitions, so
# their hold window reaches past the clock edge.
set config_in [get_ports cfg_*]
set_input_delay  {*}$outside -max 600 $config_in
set_input_delay  {*}$outside -min 0   $config_in

set report_out [get_ports {evt_* err_*}]
set_output_delay {*}$outside -max 600 $report_out
set_output_delay {*}$outside -min -30 $report_out

# scan_en and the chains run through several top buffers in scan mode
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$outside -max [dict get {func 600 scan 800} $sdc_mode] $scan_in
set_input_delay  {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [dict get {func 600 scan 750} $sdc_mode] $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# ---------------------------------------------------------------
# Reset
# ---------------------------------------------------------------
# rst_n is asynchronous to clk. In func it only clears the reset
# synchronizer, in scan it passes the bypass, so its delay is bounded by
# one clk period and its hold check is dropped. The input delay only
# makes the port a startpoint of clk, so that the bound applies to every
# check behind it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
