# ---------------------------------------------------------------
# handoff_offset.tcl  Hand-off reference register against sign-off's pick
# ---------------------------------------------------------------
# One level, mode and corner a session, from the repository root:
#   OFFSET_TOP=xdb_port OFFSET_MODE=func OFFSET_CORNER=SS \
#   OFFSET_NETLIST=xdb_port.v OFFSET_SPEF=xdb_port_%CORNER%.spef \
#   OFFSET_VIEW=xdb_port.func.sdc LIB_DIR=build/platform/lib \
#     openroad -no_init -exit runs/experiments/handoff_offset.tcl
# The bridge also needs OFFSET_PORT_LIB (%ROLE% for slow, typical or
# fast) and OFFSET_PORT_LEF. OFFSET_TABLE, if set, gets the rows.
# Each OFFSET row (mean arrivals) is followed by OFFSET_MAX and OFFSET_MIN
# rows: the two registers' late and early arrivals and their difference.

proc offset_fail {message} {
  puts "OFFSET FAIL $::session: $message"
  exit 1
}

# Runs a step and fails on its errors and warnings
proc checked {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    offset_fail "$step: $message"
  }
  set warnings [regexp -all -line -inline {^(?:\[WARNING.*|Warning.*)$} $text]
  if {[llength $warnings]} {
    offset_fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc readable {file} {
  if {![file readable $file]} {
    offset_fail "$file not found"
  }
  return $file
}

set session "offset"
foreach name {OFFSET_TOP OFFSET_MODE OFFSET_CORNER OFFSET_NETLIST OFFSET_SPEF OFFSET_VIEW LIB_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    offset_fail "$name is not set"
  }
}
set top    $::env(OFFSET_TOP)
set mode   $::env(OFFSET_MODE)
set corner $::env(OFFSET_CORNER)
set session "$top $mode $corner"
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  offset_fail "corner $corner is not SS, TT or FF"
}
set constraints [readable constraints/$top.$mode.sdc]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# ---------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------
# The helper leaves the macros out of the mean only when the session
# has a database that knows them as blocks, as sign-off's has, so the
# netlist is linked against the LEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  lappend lefs $platform/lef/$macro.lef
}
if {$top eq "xdb_bridge"} {
  if {![info exists ::env(OFFSET_PORT_LEF)] || $::env(OFFSET_PORT_LEF) eq ""} {
    offset_fail "OFFSET_PORT_LEF is not set"
  }
  lappend lefs $::env(OFFSET_PORT_LEF)
}
foreach lef $lefs {
  checked "$lef not read" [list read_lef [readable $lef]]
}

# ---------------------------------------------------------------
# Liberty of one corner
# ---------------------------------------------------------------
set lib_dir $::env(LIB_DIR)
set libraries {}
foreach flavour {LVT SLVT RVT} {
  lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]]
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
if {$top eq "xdb_bridge"} {
  if {![info exists ::env(OFFSET_PORT_LIB)] || $::env(OFFSET_PORT_LIB) eq ""} {
    offset_fail "OFFSET_PORT_LIB is not set"
  }
  lappend libraries [string map [list %ROLE% [dict get $roles $corner]] $::env(OFFSET_PORT_LIB)]
}
if {[llength $libraries] < 18} {
  offset_fail "Liberty for $corner incomplete in $lib_dir"
}
# The kit's SIMPLE cells carry timing groups on output pins, which the
# reader drops with STA-1212. Sign-off's session suppresses it as well.
suppress_message STA 1212
foreach library $libraries {
  checked "$library not read" [list read_liberty [readable $library]]
}

# ---------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------
set netlist [readable $::env(OFFSET_NETLIST)]
checked "$netlist not linked" [list read_verilog $netlist]
checked "$netlist not linked" [list link_design $top]

set spef [readable [string map [list %CORNER% $corner] $::env(OFFSET_SPEF)]]
checked "$spef not read" [list read_spef $spef]

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
set ::clock_tree_built 1
checked "$constraints not read" [list read_sdc $constraints]

# ---------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------
# The view names one register a clock, on every port delay
set view [readable $::env(OFFSET_VIEW)]
set handle [open $view r]
set text [read $handle]
close $handle
set named {}
set parsed 0
foreach {line clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{?(\S+?)\}?\] .*-reference_pin \[get_pins \{?(.+?)\}?\] } $text] {
  dict set named $clock $pin 1
  incr parsed
}
set referenced [regexp -all -line -- {-reference_pin} $text]
if {$parsed != $referenced} {
  offset_fail "$view has $referenced lines with a reference pin, $parsed of them parsed"
}

proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    offset_fail "[get_full_name $pin] has no rising arrival of $clock"
  }
  return [expr {[lindex [dict get $times $clock] 1] * 1e12}]
}

# Late (max) or early (min) arrival of the clock's upright rising edge,
# as the port checks count from it: output setup from the late, input
# hold from the early
proc side_arrival {pin clock side} {
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    offset_fail "[get_full_name $pin] has no $side rising arrival of $clock"
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[lsort [dict keys $named]] ne $clocks} {
  offset_fail "$view names reference registers for [lsort [dict keys $named]], the design has clocks $clocks"
}
set rows {}
foreach clock $clocks {
  set in_view [dict keys [dict get $named $clock]]
  if {[llength $in_view] != 1} {
    offset_fail "$view names [llength $in_view] reference registers for $clock"
  }
  set view_pin [get_pins -quiet [lindex $in_view 0]]
  if {[llength $view_pin] != 1} {
    offset_fail "$view names [lindex $in_view 0], which the netlist lacks"
  }

  # The pick that the constraints made with this corner alone
  set picks [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $picks] != 1} {
    offset_fail "at_mean_arrival made [llength $picks] picks for $clock"
  }
  set picked_pin $::clock_arrival::chosen([lindex $picks 0])

  set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
  set mean [expr {[sta::time_ui_sta [mean_clock_arrival $clock]] * 1e12}]
  set view_time   [arrival $view_pin $clock]
  set picked_time [arrival $picked_pin $clock]
  set row [list $top $mode $clock $corner $registers [get_full_name $view_pin] [get_full_name $picked_pin] \
    [format %.2f $view_time] [format %.2f $picked_time] [format %.2f $mean] \
    [format %+.2f [expr {$view_time - $picked_time}]] [format %+.2f [expr {$view_time - $mean}]]]
  puts "OFFSET [join $row \t]"
  lappend rows [join $row \t]
  # The same two registers at their late and early arrivals
  foreach side {max min} {
    set view_side   [side_arrival $view_pin $clock $side]
    set picked_side [side_arrival $picked_pin $clock $side]
    puts [format "OFFSET_%s %s\t%s\t%s\t%s\t%.2f\t%.2f\t%+.2f" [string toupper $side] $top $mode $clock $corner \
      $view_side $picked_side [expr {$view_side - $picked_side}]]
  }
}

if {[info exists ::env(OFFSET_TABLE)] && $::env(OFFSET_TABLE) ne ""} {
  set handle [open $::env(OFFSET_TABLE) w]
  puts $handle [join $rows \n]
  close $handle
}
puts "OFFSET DONE $session"
