# ---------------------------------------------------------------
# route_bridge.tcl  Bridge global and detailed routing
# ---------------------------------------------------------------
set out build/xdb_bridge
read_db $out/4_cts.odb

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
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
# The tree is built, so the port budgets are read against it at once
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Clock nets that drive no register (the H-tree, the tree builder's
# upper levels) are held to M6 and M7. Register leaves and signals use
# M2 to M7, and nothing goes above M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $out/reports
tee -quiet -file $out/reports/route_congestion.txt \
  "global_route -congestion_iterations 100 -congestion_report_file $out/reports/route_congestion.rpt -verbose"
estimate_parasitics -global_routing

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

proc clock_summary {report title} {
  set taps {}
  foreach pin [get_pins htree_tap*/Y] {
    lappend taps [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[regexp {^(ICG|xdb_port)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend flops [get_property $pin arrival_max_rise]
  }
  set times  [lmap tap $taps {lindex $tap 1}]
  set handle [open $report a]
  puts $handle "\n$title: clk at SS, late arrivals (ps)"
  foreach tap $taps {
    puts $handle [format "  %-28s %8.1f" {*}$tap]
  }
  puts $handle [format "  %-28s %8.1f" "tap spread" \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  puts $handle [format "  %-28s %8.1f to %.1f" "spine registers" \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  close $handle
}

set report $out/reports/route_timing.txt
set handle [open $report w]
puts $handle "Bridge routing, func mode"
close $handle
timing_summary $report "Global route"
clock_summary  $report "Global route"

# ---------------------------------------------------------------
# Repair at global route
# ---------------------------------------------------------------
# Wire parasitics from the global routes can move slack either way.
# Changed nets are routed again incrementally. Cells on clock nets stay
# where they are, so that the tree keeps its routes.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend locked $inst
      break
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
# Hold repair counts the partitions' outputs as their budgets promise
# (flow/budget_arcs.tcl)
source flow/budget_arcs.tcl
timing_summary $report "Global route, with the partitions' output hold budgets"

# Long spine wires broke the 320 ps slew limit at SS on 18 pins of the
# first routed top, so slew and load are repaired on the routed wires
# ahead of timing.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -global_routing
timing_summary $report "Global route, repaired"
clock_summary  $report "Global route, repaired"
foreach command {
  "report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1"
  "report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1"
  "report_check_types -max_slew -max_capacitance -max_fanout -violators"
} {
  tee -quiet -append -file $report $command
}
write_db $out/5_1_grt.odb

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
detailed_route \
  -output_drc $out/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers [detailed_route_num_drvs]
set handle [open $report a]
puts $handle "\nDetailed route: $markers markers"
close $handle
write_db $out/5_route.odb

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------
# Signal and clock wiring over the partitions' outlines, without the
# supply grid, which would hide it
write_def $out/5_route.def
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs build/xdb_port/views/xdb_port.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform/KLayout/asap7.lyt \
  --output        $out/klayout.lyt \
  --reference-dir $out \
  --lef-files     {*}$lefs

set render {
import sys
import klayout.db as db
import klayout.lay as lay

tech_file, def_file, png_file = sys.argv[1:]
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.produce_special_routing = False
layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(layout.top_cell().cell_index(), index)
view.add_missing_layers()
for properties in view.each_layer():
    drawn = properties.source_datatype == 0 and properties.source_layer in (20, 30, 40, 60, 70)
    properties.visible = drawn or properties.source_layer in (100, 235)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
}
exec $::env(PYTHON_EXE) - $out/klayout.lyt $out/5_route.def $out/reports/route.png << $render
