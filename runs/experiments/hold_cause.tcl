# ---------------------------------------------------------------
# hold_cause.tcl  Causes of the hold cells on shift paths
# ---------------------------------------------------------------
# Reads a tree-stage database at FF alone, with scan_en free. For every
# shift path (a flop's QN to the next flop's SI, through any hold cells)
# it writes the clock arrivals of both flops (early at the launch, late
# at the capture, so that the difference holds the 5% OCV of the clock
# paths below the last cell they share), that cell, the SI wire length
# and the hold slack with the hold cells taken out. On one leaf only the
# common path is left, which clock reconvergence pessimism removal takes
# back, so a path between leaves would meet on a shared leaf when its
# slack plus that difference meets the margin.
#   HOLD_DB=build/xdb_port/4_cts.odb LEVEL=xdb_port HOLD_OUT=hold_cause \
#     LIB_DIR=build/platform/lib openroad -no_init -exit runs/experiments/hold_cause.tcl
set level   $::env(LEVEL)
set out     $::env(HOLD_OUT)
set lib_dir $::env(LIB_DIR)
set margin  [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5.0}]
file mkdir $out
read_db $::env(HOLD_DB)
set_thread_count 2

# ---------------------------------------------------------------
# FF alone
# ---------------------------------------------------------------
foreach flavour {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_FF_*.lib]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_RVT_FF_*.lib] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "xdb_bridge"} {
  read_liberty [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/xdb_port/views"}]/xdb_port_fast.lib
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Shift paths through hold cells
# ---------------------------------------------------------------
# Clock cells from a flop's clock pin up to the root
proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend cells [$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

set paths {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set holds {}
  set launch ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      set launch $cell
      break
    }
    if {![string match hold* [$cell getName]]} break
    lappend holds [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
  if {$launch eq ""} continue
  lappend paths [list $launch $inst $holds]
}

set rows {}
set names {}
foreach path $paths {
  lassign $path launch capture holds
  lappend names {*}$holds
  set launch_name  [$launch getName]
  set capture_name [$capture getName]
  set launch_clock  [clock_path $launch]
  set capture_clock [clock_path $capture]
  set shared "clk_port"
  foreach cell $capture_clock {
    if {[lsearch -exact $launch_clock $cell] >= 0} {
      set shared $cell
      break
    }
  }
  set same_leaf [expr {[lindex $launch_clock 0] eq [lindex $capture_clock 0]}]
  lassign [[$launch findITerm QN] getAvgXY] found x0 y0
  lassign [[$capture findITerm SI] getAvgXY] found x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set launch_arrival  [get_property [get_pins $launch_name/CLK] arrival_min_rise]
  set capture_arrival [get_property [get_pins $capture_name/CLK] arrival_max_rise]
  dict set rows $capture_name [list $launch_name [llength $holds] $launch_arrival $capture_arrival \
    $shared $same_leaf $length]
}
puts "shift paths: [llength $paths], hold cells on them: [llength $names]"

# ---------------------------------------------------------------
# Slack with the hold cells out
# ---------------------------------------------------------------
if {[llength $names]} {
  remove_buffers {*}$names
  estimate_parasitics -placement
}

set handle [open $out/$level.paths.txt w]
puts $handle [format "%-50s %-50s %5s %8s %8s %8s %8s %8s %5s %7s %-40s %s" capture launch holds \
  launch_at capture_at clock_diff slack one_leaf same length shared_cell class]
set counts {carry 0 leaves 0 shared 0 same_leaf 0 same_leaf_short 0}
set differences {}
set same_slacks {}
foreach {capture row} $rows {
  lassign $row launch holds launch_arrival capture_arrival shared same_leaf length
  set slack [get_property [get_pins $capture/SI] slack_min]
  set difference [expr {$capture_arrival - $launch_arrival}]
  set shared_slack [expr {$slack + $difference}]
  if {$holds} {
    dict incr counts carry
  }
  if {$same_leaf} {
    dict incr counts same_leaf
    lappend same_slacks $slack
  }
  if {$slack >= $margin} {
    set class meets
  } elseif {$same_leaf} {
    set class one_leaf
    dict incr counts same_leaf_short
  } elseif {$shared_slack >= $margin} {
    set class between_leaves
    dict incr counts leaves
    lappend differences $difference
  } else {
    set class shared
    dict incr counts shared
  }
  puts $handle [format "%-50s %-50s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %5d %7.1f %-40s %s" $capture $launch \
    $holds $launch_arrival $capture_arrival $difference $slack $shared_slack $same_leaf $length $shared $class]
}
close $handle

set total [dict size $rows]
puts [format "RESULT %s shift paths %d, carrying hold cells %d (%d cells), on one leaf %d" \
  $level $total [dict get $counts carry] [llength $names] [dict get $counts same_leaf]]
puts [format "RESULT %s under %.1f ps without hold cells: %d through the clock paths between leaves, %d that fail on a shared leaf as well, %d on one leaf" \
  $level $margin [dict get $counts leaves] [dict get $counts shared] [dict get $counts same_leaf_short]]
set count [llength $differences]
if {$count} {
  set sorted [lsort -real $differences]
  puts [format "RESULT %s late capture minus early launch arrival on those between leaves: median %.1f ps, 10%% %.1f ps, 90%% %.1f ps" \
    $level [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {9 * $count / 10}]]]
}
set count [llength $same_slacks]
if {$count} {
  set sorted [lsort -real $same_slacks]
  puts [format "RESULT %s hold slack on one leaf without hold cells: least %.1f ps, 10%% %.1f ps, median %.1f ps" \
    $level [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]]]
}

# The first shift path, for its clock paths, clock-to-output and SI hold
# time
set capture [lindex [dict keys $rows] 0]
report_checks -path_delay min -through [get_pins $capture/SI] -format full_clock_expanded -digits 1
