# ---------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ---------------------------------------------------------------
set level    $::env(LEVEL)
set out      build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
# A second pass reads the first pass's database (Makefile, eco_again)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set eco_pass  [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
file delete $out/5_2_eco.again
read_db $out/$eco_input
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------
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
  if {$level eq "xdb_bridge"} {
    read_liberty -corner $corner build/xdb_port/views/xdb_port_$role.lib
  }
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}

source $platform/setRC.tcl

# ---------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------
# One extraction, read into both corners; with several corners loaded
# only read_spef -corner gives each of them the parasitics
proc extract {out} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $out/5_2_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/5_2_eco.spef
  }
}

# Shift paths are timed for hold with scan_en free. For setup it stays
# held low, since a free scan_en would time shift at the 1 ns period.
proc slack_summary {report title} {
  set handle [open $report a]
  puts $handle "\n$title"
  set result {}
  foreach corner {SS FF} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
    set_case_analysis 0 [get_ports scan_en]
    puts $handle [format "  %-3s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner $setup $setup_tns $hold $hold_tns]
    lappend result $setup $setup_tns $hold $hold_tns
  }
  close $handle
  return $result
}

set report $out/reports/[expr {$eco_pass == 1 ? "eco_timing.txt" : "eco_timing_pass$eco_pass.txt"}]
file mkdir $out/reports
set handle [open $report w]
puts $handle "$level ECO pass $eco_pass on $eco_input, func mode, extracted parasitics"
close $handle

# The constraints are read once the wires are extracted, because
# at_mean_arrival picks the reference register of the port delays when
# they are read. Picked on ideal wires, it sat 9.1 ps earlier at SS than
# sign-off's pick on a partition with spare cells, and an input path that
# the ECO left at +2.9 ps failed sign-off by 6.2 ps.
extract $out
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# The top counts the partitions' outputs at their hold budgets, as at its
# tree and global-route stages (flow/budget_arcs.tcl)
if {$level eq "xdb_bridge"} {
  set port_views build/xdb_port/views
  source flow/budget_arcs.tcl
}
lassign [slack_summary $report "Routed"] ss_setup - ss_hold - ff_setup - ff_hold -
tee -quiet -append -file $report "report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1"
tee -quiet -append -file $report "report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1"

# Pins over the Liberty slew and capacitance limits, at either corner
proc electrical_summary {report title} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  set handle [open $report a]
  puts $handle "\n$title: $slew pins over their slew limit, $cap over their capacitance limit"
  close $handle
  return [expr {$slew + $cap}]
}
set electrical [electrical_summary $report "Routed"]

# Sign-off loads one corner a session, and at_mean_arrival then picks the
# register nearest that corner's mean arrival as the port delays'
# reference. This session loads SS and FF, and the pick is the register
# nearest both means, so its port paths are timed against another
# register. On the top of the 1.2 release run the two picks of clk had
# the same mean arrival at SS within 0.2 ps, but late arrivals 5.5 ps
# apart (479.6 and 474.1 ps), and an output path that this stage read at
# +5.1 ps failed sign-off by 0.4 ps. Setup takes the late arrival and
# hold the early one, so the distance between the two picks' late
# arrivals at SS and their early arrivals at FF, the largest over the
# clocks, is added to the aims below.
proc reference_arrival {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  if {![dict exists $times [list $clock $corner rise]]} {
    error "the register clock pin [sta::get_full_name $pin] has no $side arrival of $clock at $corner"
  }
  return [dict get $times [list $clock $corner rise]]
}
proc pick_distance {corner side} {
  set distance 0.0
  foreach key [array names ::clock_arrival::chosen] {
    set chosen $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure [lindex [split $key ,] 0]] name pins means
    if {![dict exists $means $corner]} {
      error "no mean arrival of $name at $corner"
    }
    # The register that sign-off's session, with this corner alone, picks
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set time [dict get $rising $name $corner]
      lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "no register of $name has an arrival at $corner"
    }
    set single [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set here  [reference_arrival $chosen $name $corner $side]
    set there [reference_arrival $single $name $corner $side]
    set ps [expr {abs($here - $there) * 1e12}]
    set handle [open $::report a]
    puts $handle [format "  %-4s %s %s: this session's reference %s %.1f ps, sign-off's %s %.1f ps, %.1f ps apart" \
      $name $corner $side [sta::get_full_name $chosen] [expr {$here * 1e12}] \
      [sta::get_full_name $single] [expr {$there * 1e12}] $ps]
    close $handle
    set distance [expr {max($distance, $ps)}]
  }
  return $distance
}
set handle [open $report a]
puts $handle "\nReference registers of the port delays"
close $handle
set setup_distance [pick_distance SS max]
set hold_distance  [pick_distance FF min]

# The ECO aims 3 ps past zero, since sign-off's extraction is not this one.
# The top aims hold 6 ps past zero, because the full reroute after its
# repair took 1.4 ps of a 3 ps aim back at SS. Both aims grow by the
# distance between the reference registers above.
set target      [expr {3.0 + $setup_distance}]
set hold_target [expr {[dict get {xdb_port 3.0 xdb_bridge 6.0} $level] + $hold_distance}]
set handle [open $report a]
puts $handle [format "Aims: setup %.1f ps, hold %.1f ps" $target $hold_target]
close $handle
set worst_setup [tcl::mathfunc::min $ss_setup $ff_setup]
set worst_hold  [tcl::mathfunc::min $ss_hold $ff_hold]
# Extraction drops the router's patches from the database, so the
# routed database is copied, never written from this session
if {$worst_setup >= $target && $worst_hold >= $hold_target && $electrical == 0} {
  set handle [open $report a]
  puts $handle "\nNo repair: worst setup slack $worst_setup ps, worst hold slack $worst_hold ps"
  close $handle
  file copy -force $out/$eco_input $out/5_2_eco.odb
  # The copy keeps the source's date, which make would take as stale
  file mtime $out/5_2_eco.odb [clock seconds]
  exit
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Each cell's master is noted, so that cells the repair leaves alone
# stay where they are
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Pins over their slew limit on the extracted wires, with the func
# mode's test constants lifted, since sign-off checks the scan mode too
proc slew_violators {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - pin]} {
      error "slew report line not understood: $line"
    }
    lappend pins $pin
  }
  if {[sta::max_slew_violation_count] > 0 && ![llength $pins]} {
    error "[sta::max_slew_violation_count] pins over their slew limit, none listed"
  }
  return [lsort -unique $pins]
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
set slow_pins [slew_violators]
# Slew and capacitance first, with a margin for sign-off's extraction: a
# spine broadcast net over the four partitions reached 383 ps against
# 320 ps at SS after routing. Case analysis hides the test nets from
# repair, so the func mode's constants stay lifted while design rules
# are repaired, as at placement.
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $target -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

set kept {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# The route stage's congestion iterations can leave a net on a long
# detour, and neither the repair above nor the incremental global route
# changes the guides of a net that the repair did not change. On the
# top of the release run of 3e7c75a the scan_en net from the spine to
# u_port0 ran 340 um on M2 and M3 round u_port1 and along the die's
# south edge, for 90 um between its pins, 0.43 ns against 0.32 ns at
# wire6789/A after sign-off's extraction; taking the pin off its net and
# putting it back left its guides as they were. So each net with a pin
# over its slew limit on the routed wires loses its guides and is
# globally routed again on its own, without the other nets' demand,
# which the detailed routing below resolves. In a scratch session on
# that top the net took 91 um, straight over u_port1 on M6.
set slow_nets {}
foreach name $slow_pins {
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    error "the pin $name over its slew limit is not in the database"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "the pin $name over its slew limit has no net"
  }
  lappend slow_nets [$net getName]
}
set slow_nets [lsort -unique $slow_nets]

# Detailed routing keeps no wire whose guide changed under it, so every
# signal wire is routed again on the repaired global routes. Routing
# only the touched nets over the old wires broke the connectivity of
# about 2,400 untouched nets in a trial on the partition.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set handle [open $report a]
puts $handle "\nRepair: $changed cells new or resized, $rerouted nets routed again"
close $handle

# The slow nets are routed again here, after the wires are taken off,
# because guides written before that loop were gone when detailed
# routing read them, and the net was left without a wire.
if {[llength $slow_nets]} {
  foreach name $slow_nets {
    foreach guide [[$block findNet $name] getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set_nets_to_route $slow_nets
  global_route -verbose
  foreach name $slow_nets {
    if {![llength [[$block findNet $name] getGuides]]} {
      error "the global route gave $name no guides"
    }
  }
}
set handle [open $report a]
puts $handle "\nPins over their slew limit on the routed wires: [llength $slow_pins] ([join $slow_pins {, }]); nets routed again on their own: [llength $slow_nets] ([join $slow_nets {, }])"
close $handle

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
detailed_route \
  -output_drc $out/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set markers [detailed_route_num_drvs]
# Every signal net with two pins or more must have a wire again
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "detailed routing left [llength $open_nets] nets without a wire: [lrange $open_nets 0 9]"
}
write_db $out/5_2_eco.odb

extract $out
lassign [slack_summary $report "After ECO"] ss_setup - ss_hold - ff_setup - ff_hold -
set electrical [electrical_summary $report "After ECO"]
tee -quiet -append -file $report "report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1"
tee -quiet -append -file $report "report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1"
set handle [open $report a]
puts $handle "\nDetailed route: $markers markers"
close $handle
if {$markers > 0} {
  file delete $out/5_2_eco.odb
  error "ECO route left $markers markers"
}

# The repair is judged on the wires before the full reroute, and the
# reroute can move paths that the repair did not touch. On the top of
# 6efd939 it took a scan_out[13] path from +16.6 to -5.3 ps at SS; a
# second pass of this script on that result, in a scratch session with
# six threads, read +27.3 ps setup and +8.0 ps hold at FF, with no pin
# over its limits and 0 markers. So a result with negative slack or a
# pin over its limits asks the Makefile for one more pass.
set worst_setup [tcl::mathfunc::min $ss_setup $ff_setup]
set worst_hold  [tcl::mathfunc::min $ss_hold $ff_hold]
if {$worst_setup < 0 || $worst_hold < 0 || $electrical > 0} {
  set handle [open $out/5_2_eco.again w]
  puts $handle "pass $eco_pass: worst setup $worst_setup ps, worst hold $worst_hold ps, $electrical pins over their limits"
  close $handle
}
