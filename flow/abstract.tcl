# ---------------------------------------------------------------
# abstract.tcl  Partition LEF and timing view, one corner
# ---------------------------------------------------------------
set out    build/xdb_port
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "6_final"}]
read_db $out/$source.odb
source flow/platform.tcl

# No driving cell in this session's constraints. Once the tree is built
# the clock is propagated and the port delays count from the registers'
# mean arrival, as the top will see them.
set timing_views 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/xdb_port.func.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# Extracted from the routed wires, estimated before routing
file mkdir $out/views
if {$source in {5_route 6_final}} {
  # The technology LEF gives the cuts no resistance; the platform's RC
  # settings give them 6.3 to 17.2 ohms, which sign-off's extraction uses
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  # Extraction alone leaves the timer without the parasitics, so they
  # pass through a SPEF. Views written without this step had no wire
  # load and read the clock tree 100 ps short.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/views/xdb_port_$corner.spef
  read_spef $out/views/xdb_port_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------
# Under the role names that the top's sign-off reads
set role [dict get {SS slow TT typical FF fast} $corner]
file mkdir $out/views
write_timing_model -library_name xdb_port_$role -cell_name xdb_port $out/views/xdb_port_$role.lib

# The view's setup and hold constraints are scalars for the ideal input
# slews of this session, so a slow net at the top would go unseen. A limit
# on every input lets the top's repair and sign-off hold the slews there.
set input_slew_limit 80
set handle [open $out/views/xdb_port_$role.lib]
set view [read $handle]
close $handle
set inputs [regsub -all {\n(\s*)direction : input;} $view \
  "\n\\1direction : input;\n\\1max_transition : $input_slew_limit;" view]
if {$inputs == 0} {
  error "no input pin in the view to limit"
}
set handle [open $out/views/xdb_port_$role.lib w]
puts -nonewline $handle $view
close $handle
puts "view: max_transition $input_slew_limit ps on $inputs inputs"

# Register clock arrivals from the clk pin, to which the top balances
# its spine tree
set times {}
set total 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[regexp {^(ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set time [get_property $pin arrival_max_rise]
  lappend times $time
  set total [expr {$total + $time}]
}
if {![llength $times]} {
  error "no register clock pins found"
}
set handle [open $out/views/xdb_port_clock_$role.txt w]
puts $handle [format "registers %d\nearliest %.1f\nlatest %.1f\nmean %.1f" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {$total / [llength $times]}]]
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/xdb_port.lef
}
