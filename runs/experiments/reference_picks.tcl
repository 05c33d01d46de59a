# ---------------------------------------------------------------
# reference_picks.tcl  Port delays' reference registers by corners loaded
# ---------------------------------------------------------------
# openroad -no_init -exit runs/experiments/reference_picks.tcl from the
# checkout root, with PROBE_CORNERS set to "SS" or "SS FF" and LIB_DIR as
# for the flow. It reads the top's ECO database and its extraction, reads
# the constraints as the ECO stage does, and prints the register that
# at_mean_arrival picked for each clock with its arrivals, then the worst
# setup endpoints. With SS alone the pick and the scan_out[12] slack equal
# sign-off's at SS; with SS and FF loaded the pick differs.
set corners $::env(PROBE_CORNERS)
set lib_dir build/platform/lib
read_db build/xdb_bridge/5_2_eco.odb
define_corners {*}$corners
foreach corner $corners {
  set role [dict get {SS slow FF fast} $corner]
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} { read_liberty -corner $corner $lib_dir/$macro.lib }
  read_liberty -corner $corner build/xdb_port/views/xdb_port_$role.lib
}
foreach corner $corners { read_spef -corner $corner build/xdb_bridge/5_2_eco.spef }
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  puts "PICK $key [get_full_name $pin]"
  foreach c $corners { if {[llength $corners] > 1} { report_arrival -scene $c -digits 1 $pin } else { report_arrival -digits 1 $pin } }
}
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -to [get_ports {scan_out[12]}] -format end
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
}
