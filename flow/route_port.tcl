# ---------------------------------------------------------------
# route_port.tcl  Partition global and detailed routing
# ---------------------------------------------------------------
set out      build/xdb_port
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
read_db $out/4_cts.odb
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Timing views, slow and fast
# ---------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}
# The HB delay cells serve hold repair: at the routing stage's margin
# they need 41% fewer cells and 18% less area than BUFx2
# (runs/experiments/hold_cells.tcl)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

set ::clock_tree_built 1
read_sdc constraints/xdb_port.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Timing summary at both corners, appended to a report
proc timing_summary {report title} {
  set handle [open $report a]
  puts $handle "$title"
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $handle [format "  %s %s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $handle
}

set report $out/reports/route_timing.txt
file mkdir $out/reports
file delete -force $report

# ---------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------
# Clock nets stay on M4 and M5, where the tree's wires were estimated.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

global_route \
  -congestion_iterations     30 \
  -congestion_report_file    $out/reports/route_congestion.rpt \
  -verbose
write_guides $out/route.guide

estimate_parasitics -global_routing
timing_summary $report "After global routing"

# ---------------------------------------------------------------
# Repair with routed wires
# ---------------------------------------------------------------
# The margins cover the gap to extraction. With 10 ps of setup and 12 ps
# of hold margin here, the signed-off run of the rebuilt partition still
# missed setup by 4.8 ps at SS and hold by 0.6 ps at FF, one endpoint
# each; the ECO stage (flow/eco.tcl) mends what is left after routing.
# Shift paths get the tree stage's 5 ps. Their flops share a leaf, so
# the whole clock path is common, at the top as well, and at 16 ps about
# 1,700 of them would take a hold cell for 1 to 3 ps.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 16 -max_buffer_percent 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental \
  -congestion_report_file $out/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
timing_summary $report "After repair at global routing"
foreach command {
  "report_clock_latency -scenes SS -digits 1"
  "report_clock_latency -scenes FF -digits 1"
  "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  "report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1"
  "report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1"
} {
  tee -quiet -append -file $report $command
}
write_db $out/5_1_grt.odb

# ---------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------
detailed_route \
  -output_drc       $out/reports/route_drc.rpt \
  -output_maze      $out/reports/route_maze.log \
  -droute_end_iter  64 \
  -save_guide_updates \
  -verbose          1

# ASAP7's technology LEF has no antenna rules, so this only confirms it
check_antennas -report_file $out/reports/route_antenna.rpt

write_db $out/5_route.odb
