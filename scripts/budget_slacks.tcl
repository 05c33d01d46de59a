# ---------------------------------------------------------------
# budget_slacks.tcl  Slack at the partition's boundary cells
# ---------------------------------------------------------------

proc budget_fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

foreach name {BUDGET_RUN BUDGET_RESULT MODE CORNER LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    budget_fail "$name is not set"
  }
}
set run    $::env(BUDGET_RUN)
set result $::env(BUDGET_RESULT)
sta::set_thread_count 2

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# The flat run links both levels. The partition run times the partition
# alone with its own constraints, the run it was built to.
if {$run eq "flat"} {
  source scripts/flat_load.tcl
  if {$unannotated > 0} {
    budget_fail "$unannotated drivers without full parasitics, see $annotation"
  }
  set copies $::env(FLAT_PARTITIONS)
} elseif {$run eq "partition"} {
  # flat_load.tcl cannot load the partition alone. Its annotation check
  # looks up the net of every unannotated driver, and the partition's
  # unused inputs are unannotated ports.
  foreach name {PORT_NETLIST PORT_SPEF PORT_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      budget_fail "$name is not set or not readable"
    }
  }
  set corner $::env(CORNER)
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    lappend libraries {*}[lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_${corner}_*.lib]]
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend libraries $::env(LIB_DIR)/$macro.lib
  }
  if {[llength $libraries] < 18} {
    budget_fail "Liberty for $corner incomplete in $::env(LIB_DIR)"
  }
  foreach library $libraries {
    if {![file readable $library]} {
      budget_fail "$library not found"
    }
    read_liberty $library
  }
  read_verilog $::env(PORT_NETLIST)
  if {![link_design xdb_port]} {
    budget_fail "xdb_port does not link"
  }

  # The flat run reads this SPEF too and checks its annotation there
  read_spef $::env(PORT_SPEF)

  # With the tree built, the SDC's port delays count from the registers'
  # mean clock arrival, as when the partition was routed
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
  set copies {""}
} else {
  budget_fail "BUDGET_RUN is $run, not flat or partition"
}

# ---------------------------------------------------------------
# Planned port delays
# ---------------------------------------------------------------
# Read back from the constraints as the timer holds them, so that the
# planned figures are the SDC's own and not a copy
set handle [open $result.new w]
puts $handle [list run $run $::env(MODE) $::env(CORNER)]
if {$run eq "partition"} {
  set written [file rootname $result].sdc
  write_sdc $written
  set sdc_handle [open $written r]
  set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\]( -min| -max)?( -add_delay)?( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$}
  while {[gets $sdc_handle line] >= 0} {
    if {[regexp {^create_clock -name clk -period ([0-9.]+) } $line -> period]} {
      puts $handle [list period $period]
    }
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp $delay_pattern $line -> kind value side add reference targets]} {
      close $sdc_handle
      budget_fail "unparsed line in $written: $line"
    }
    set sides [expr {$side eq "" ? {max min} : [string trim $side " -"]}]
    foreach port $targets {
      foreach limit $sides {
        puts $handle [list planned $port $limit $value]
      }
    }
  }
  close $sdc_handle
}

# ---------------------------------------------------------------
# Boundary cells
# ---------------------------------------------------------------
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.2f $slack]
}

if {$run eq "flat"} {
  set boundary [get_pins [lindex $copies 0]/*]
} else {
  set boundary [get_ports *]
}
set ports {}
foreach object $boundary {
  set name [lindex [split [get_full_name $object] /] end]
  if {$name ni {clk rst_n scan_mode}} {
    lappend ports $name
  }
}
if {![llength $ports]} {
  budget_fail "no partition ports found"
}

set listed 0
foreach copy $copies {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  foreach port $ports {
    if {$copy eq ""} {
      set direction [get_property [get_ports $port] direction]
    } else {
      set direction [get_property [get_pins $prefix$port] direction]
    }
    if {$direction ni {input output}} {
      budget_fail "port $port is $direction"
    }
    set net [get_nets -quiet $prefix$port]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} continue
      set cell_pin [string range [get_full_name $pin] [string length $prefix] end]
      puts $handle [list pin [expr {$copy eq "" ? "-" : $copy}] $port $direction $cell_pin \
        [pin_slack $pin max] [pin_slack $pin min]]
      incr listed
    }
  }
}
puts $handle [list end $listed]
close $handle
file rename -force $result.new $result
puts "BUDGETS $run $::env(MODE) $::env(CORNER): $listed boundary pins listed in $result"
