# ---------------------------------------------------------------
# budget_arcs.tcl  Partition output hold budgets in the top's repair
# ---------------------------------------------------------------
# The top times each partition by its fast view, whose clock-to-output
# arcs are the layout's own. Hold repair at the top then stops as soon as
# the real arcs meet hold, even where the top asks more of an output than
# the partition's constraints promise it (specification, Partition
# budgets). On the layouts of 9d6bdf5 the spine's event counters were
# clocked some 50 ps after the partitions' event registers at FF, and
# make budgets found u_port1's and u_port2's evt_ outputs at -34.2 and
# -37.2 ps against the planned -30 ps.
#
# At the top's tree, global-route and ECO stages, this file sets each
# output's early clock-to-output arc at FF to what the partition
# promises: the mean register clock arrival, midway between early and
# late, less the output's -min output delay. Hold repair at the top then
# mends the top's side of every path that leans on more than the budget.
# Inputs are left as the view gives them.
#
# Needs: the FF scene, the partition instances, and
# $port_views/xdb_port_clock_fast.txt. Sets budget_arcs (count).

# ---------------------------------------------------------------
# Output hold budgets from the partition's own constraints
# ---------------------------------------------------------------
# The partition SDC is read in a child interpreter where the timer's
# commands only record their arguments: get_ports returns its direction
# filter and its patterns, and set_output_delay -min records its value.
proc budget_output_mins {sdc} {
  set child [interp create]
  $child eval {
    set ::budgets {}
    proc get_ports {args} {
      set direction any
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
          incr i
          regexp {direction == (input|output)} [lindex $args $i] -> direction
        } else {
          lappend patterns {*}$word
        }
      }
      return [list ports $direction $patterns]
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc set_output_delay {args} {
      set side both
      set value ""
      foreach word [lrange $args 0 end-1] {
        if {$word in {-min -max}} {
          set side [string range $word 1 end]
        } elseif {[string is double -strict $word]} {
          set value $word
        }
      }
      set target [lindex $args end]
      if {[lindex $target 0] ne "ports" || $value eq ""} {
        error "budget_arcs: unparsed set_output_delay $args"
      }
      if {$side in {min both}} {
        lappend ::budgets [list [lindex $target 1] [lindex $target 2] $value]
      }
    }
    # Only the project's own constraint files are read
    rename source source_file
    proc source {file} {
      if {[string match constraints/* $file]} {
        uplevel #0 [list source_file $file]
      }
    }
    proc unknown {args} { return "" }
  }
  $child eval [list set sdc_mode func]
  $child eval [list set ::timing_views 1]
  $child eval [list source_file $sdc]
  set budgets [$child eval {set ::budgets}]
  interp delete $child
  if {![llength $budgets]} {
    error "budget_arcs: no set_output_delay -min found in $sdc"
  }
  return $budgets
}

# The budget of one output: the last matching set_output_delay wins, as
# in the timer
proc budget_for {budgets name} {
  set found ""
  foreach entry $budgets {
    lassign $entry direction patterns value
    if {$direction ni {any output}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $value
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------
# Mean register clock arrival of the partition at FF
# ---------------------------------------------------------------
# The view session records the late mean. Every cell and net of the
# partition's tree has the same derates (0.95 early, 1.05 late), so the
# midway mean that the partition's budgets count from is the late mean
# times (1 + 0.95 / 1.05) / 2.
set handle [open $port_views/xdb_port_clock_fast.txt]
set clock_text [read $handle]
close $handle
if {![regexp {mean ([0-9.]+)} $clock_text -> late_mean]} {
  error "budget_arcs: no mean in $port_views/xdb_port_clock_fast.txt"
}
set port_mean [expr {$late_mean * (1.0 + 0.95 / 1.05) / 2.0}]

# The top's early cell derate scales an assigned arc as well, so the
# value set is the promise divided by it
set early_derate ""
set handle [open constraints/xdb_bridge.sdc]
foreach line [split [read $handle] "\n"] {
  regexp {^set_timing_derate -early ([0-9.]+) -cell_delay$} $line -> early_derate
}
close $handle
if {$early_derate eq ""} {
  error "budget_arcs: no global early cell derate in constraints/xdb_bridge.sdc"
}

# ---------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------
set output_budgets [budget_output_mins constraints/xdb_port.sdc]
set budget_arcs 0
set unbudgeted {}
set arcless {}
foreach copy [get_cells -filter "ref_name == xdb_port" *] {
  set name [get_full_name $copy]
  set clock_pin [get_pins $name/clk]
  foreach pin [get_pins -filter "direction == output" $name/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set budget [budget_for $output_budgets $port]
    if {$budget eq ""} {
      lappend unbudgeted $port
      continue
    }
    # An output that no register drives (a tied one) has no arc to set
    if {[catch {set_assigned_delay -cell -scene FF -min -from $clock_pin -to $pin \
                  [expr {($port_mean - $budget) / $early_derate}]} message]} {
      if {![regexp {STA-2509|no timing arcs found} $message]} {
        error $message
      }
      lappend arcless $port
      continue
    }
    incr budget_arcs
  }
}
if {[llength $unbudgeted]} {
  error "budget_arcs: outputs without a -min output delay: [lsort -unique $unbudgeted]"
}
if {$budget_arcs == 0} {
  error "budget_arcs: no partition outputs found"
}
puts [format "budget_arcs: %d output arcs at FF set from the mean arrival %.1f ps; without a clock arc: %s" \
  $budget_arcs $port_mean [expr {[llength $arcless] ? [lsort -unique $arcless] : "none"}]]
