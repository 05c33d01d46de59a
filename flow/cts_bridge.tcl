# ---------------------------------------------------------------
# cts_bridge.tcl  Bridge clock trees and repair after them
# ---------------------------------------------------------------
set out build/xdb_bridge
read_db $out/3_place.odb

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------
# Setup binds at SS and hold at FF, so both are loaded. Each corner gets
# the partition's timing view written for it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/xdb_port/views"}]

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
  read_liberty -corner $corner $port_views/xdb_port_$role.lib
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}
# Hold repair takes the two smaller HB delay cells. On the tree stage
# they took the top's hold cells from 836 BUFx2 (60.9 um2, 2.03% of cell
# area) to 560 (40.8 um2, 1.37%) with setup unchanged; with HB4xp67 free
# as well, three of them on one read-mux path left setup at SS at -22 ps
# (runs/hold_cells.rst, Hold cells of the top)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
read_sdc constraints/xdb_bridge.func.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------
source flow/htree_bridge.tcl
detailed_placement
check_placement -verbose

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built tree
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Scan chains by leaf
# ---------------------------------------------------------------
set level       xdb_bridge
set chain_order leaf
source flow/scan_stitch.tcl
estimate_parasitics -placement

proc timing_summary {report title} {
  set handle [open $report a]
  puts $handle "\n$title"
  foreach corner {SS FF} {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts $handle [format "  %-3s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner {*}$values]
  }
  close $handle
}

file mkdir $out/reports
set report $out/reports/cts_timing.txt
close [open $report w]
timing_summary $report "After the clock trees, before repair"

# Hold repair counts the partitions' outputs as their budgets promise,
# not as their layouts give them (flow/budget_arcs.tcl)
source flow/budget_arcs.tcl
timing_summary $report "With the partitions' output hold budgets"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Hold on the spine-to-partition paths is mended here at FF. The
# buffers land next to the partition pins, which is in the channels.
# Every cell on a clock net (tree buffers, clock gates, registers) is
# locked while the repair buffers are legalized, so that the tree keeps
# the wires that it was balanced on. The hold margin covers the step
# from estimated to routed wires.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set locked [clock_cells]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

timing_summary $report "After repair"
set handle [open $report a]
puts $handle [format "hold buffers %d, %.1f um2 of %.1f um2 cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $handle
foreach command {
  "report_clock_skew -digits 1"
  "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  "report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1"
  "report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1"
} {
  tee -quiet -append -file $report $command
}

write_db $out/4_cts.odb
