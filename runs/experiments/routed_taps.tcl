# ---------------------------------------------------------------
# routed_taps.tcl  H-tree taps of a routed top, before its ECO
# ---------------------------------------------------------------
# Reads a routed top (5_route.odb), extracts it as the ECO stage does
# (the platform's rcx rules, one process corner), writes that SPEF, and
# reports the clock arrival at each H-tree tap at SS and at FF, with the
# wire load of the trunk and branch nets and their non-default rule.
# The partition copies are timed through their views, so an arrival is
# that of the tap's output, not of the partition's flops.
#   PROBE_DB=build/xdb_bridge/5_route.odb PROBE_OUT=taps LIB_DIR=build/platform/lib \
#     openroad -no_init -exit runs/experiments/routed_taps.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
file mkdir $::env(PROBE_OUT)
read_db $::env(PROBE_DB)
set_thread_count 4
define_corners SS FF
foreach corner {SS FF} role {slow fast} {
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner build/xdb_port/views/xdb_port_$role.lib
}
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set spef $::env(PROBE_OUT)/probe.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

foreach corner {SS FF} {
  foreach pin {htree_branch_west/Y htree_branch_east/Y htree_tap_port0/A htree_tap_port0/Y
               htree_tap_port1/Y htree_tap_port2/Y htree_tap_port3/Y htree_tap_spine0/Y
               htree_tap_spine1/Y} {
    puts "TAPS $corner $pin"
    report_arrival -scene $corner -digits 1 $pin
  }
}
foreach name {htree_branch_west_net htree_branch_east_net htree_trunk_net} {
  report_net -digits 2 $name
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "TAPS FAIL: no net $name"
    exit 1
  }
  set rule [$net getNonDefaultRule]
  puts "RULE $name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]"
}
