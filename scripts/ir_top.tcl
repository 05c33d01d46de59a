# ---------------------------------------------------------------
# ir_top.tcl  Static drop of the top's own grid
# ---------------------------------------------------------------
# A partition reaches the analysis as one instance, whose node carries
# its whole current. That node's drop is not a grid voltage, so it is
# listed and left out of the verdict; the partition's own drop is its
# own sign-off's.
proc ir_fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

foreach name {IR_DB IR_OUT IR_LIMIT_PCT IR_PARTITION_MW IR_ACTIVITY LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    ir_fail "$name is not set"
  }
}
set out $::env(IR_OUT)
file mkdir $out
if {![file exists $::env(IR_DB)]} {
  ir_fail "no database $::env(IR_DB)"
}

# ---------------------------------------------------------------
# Design and power at TT
# ---------------------------------------------------------------
read_db $::env(IR_DB)
if {[info exists ::env(IR_CASE)]} {
  source $::env(IR_CASE)
}
set lib_dir $::env(LIB_DIR)
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_TT_*.lib]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_RVT_TT_*.lib] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xdb_port"} {
    lappend partitions $inst
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_PARTITION_MW) * 1e-3}]
  }
}
if {[llength $partitions] != 4} {
  ir_fail "[llength $partitions] partitions found, 4 expected"
}

# ---------------------------------------------------------------
# Drop on each supply
# ---------------------------------------------------------------
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failures {}
set handle [open $out/ir_top.txt w]
puts $handle "Static drop of the top grid, activity $::env(IR_ACTIVITY), partitions $::env(IR_PARTITION_MW) mW each"
puts $handle ""
foreach net {VDD VSS} reference [list $supply 0.0] {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -source_type STRAPS
  set worst 0.0
  set where ""
  set partition_worst 0.0
  set rows 0
  set voltages [open $out/$net.voltage.csv r]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      close $voltages
      ir_fail "unparsed line in $out/$net.voltage.csv: $line"
    }
    incr rows
    set drop [expr {abs($reference - $voltage)}]
    if {[regexp {^u_port[0-3]$} $instance]} {
      set partition_worst [expr {max($partition_worst, $drop)}]
      continue
    }
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $voltages
  if {!$rows} {
    ir_fail "$out/$net.voltage.csv has no rows"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts $handle [format "%-4s worst %.2f mV (%.2f%%, limit %.2f%%) at %s" $net [expr {1e3 * $worst}] \
    $percent $::env(IR_LIMIT_PCT) $where]
  puts $handle [format "%-4s partition nodes, not judged: %.2f mV" $net [expr {1e3 * $partition_worst}]]
  if {$percent > $::env(IR_LIMIT_PCT)} {
    lappend failures [format "%s drop %.2f%% over %.2f%%" $net $percent $::env(IR_LIMIT_PCT)]
  }
}
close $handle

puts [read [open $out/ir_top.txt r]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "IR FAIL: $failure"
  }
  exit 1
}
puts "IR PASS"
