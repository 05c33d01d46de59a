# ---------------------------------------------------------------
# handoff_sdc_read.tcl  Hand-off SDC read back in plain sta
# ---------------------------------------------------------------
# sta -no_init -exit handoff_sdc_read.tcl, started in a folder that
# holds the level's netlist, the Liberty it needs, its parasitics if
# any, and the SDC, all at the top of the folder. READ_TOP names the
# level, READ_SDC the SDC and READ_CLOCKS the clocks it must create.

proc read_fail {message} {
  puts "HANDOFF FAIL $::view: $message"
  exit 1
}

set view "SDC"
foreach name {READ_TOP READ_SDC READ_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    read_fail "$name is not set"
  }
}
set top $::env(READ_TOP)
set sdc $::env(READ_SDC)
set view $sdc
if {[file tail $sdc] ne $sdc || ![file readable $sdc]} {
  read_fail "not found in [pwd]"
}
sta::set_thread_count 1

# ---------------------------------------------------------------
# Commands of the file
# ---------------------------------------------------------------
# Every command must be a plain SDC command on objects of the design.
# A sourced file, a proc or a Tcl variable would need a session that
# the chip does not have. Braced words are names and are left out of
# the search for variables and nested commands.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_groups
  set_clock_latency set_clock_uncertainty set_clock_transition set_propagated_clock
  set_clock_sense set_sense set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate
  set_load set_driving_cell set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_ideal_network set_units
}
# write_sdc groups several objects with list
set object_commands {
  list get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set handle [open $sdc r]
set lines [split [read $handle] "\n"]
close $handle
set count 0
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  set text [string trim [string map {"\\\n" " "} $command]]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  incr count
  set bare [regsub -all {\{[^{}]*\}} $text {{}}]
  set word [lindex [split $bare] 0]
  if {$word eq "source"} {
    read_fail "line $first sources [lindex [split $text] end], which is not in the hand-off"
  }
  if {$word ni $sdc_commands} {
    read_fail "line $first: $word is not an SDC command"
  }
  if {[string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0} {
    read_fail "line $first uses Tcl variables or several commands: $text"
  }
  foreach {whole nested} [regexp -all -inline {\[\s*([^\s\]]*)} $bare] {
    if {$nested ni $object_commands} {
      read_fail "line $first: $nested is not an object query"
    }
  }
}
if {$command ne ""} {
  read_fail "line $first: command not complete at the end of the file"
}
if {!$count} {
  read_fail "no commands"
}

# ---------------------------------------------------------------
# Session
# ---------------------------------------------------------------
# Runs a step and fails on its errors and warnings. A name that
# matches nothing and a module without Liberty only warn in OpenSTA.
proc checked {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    read_fail "$step: $message"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    read_fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $text
}

# The files are read from this folder only, and a source that reaches
# past the checks above still ends the session
rename source handoff_source
proc source {args} {
  read_fail "sources [lindex $args end], which is not in the hand-off"
}

set libraries [lsort [glob -nocomplain -types {f l} *.lib]]
set netlists  [lsort [glob -nocomplain -types {f l} *.v]]
set spefs     [lsort [glob -nocomplain -types {f l} *.spef]]
if {![llength $libraries] || ![llength $netlists]} {
  read_fail "no Liberty or no netlist in [pwd]"
}
foreach library $libraries {
  read_liberty $library
}
checked "netlist not linked" {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design $top]} {
    error "no $top"
  }
}
checked "parasitics not read" {
  foreach spef $spefs {
    read_spef $spef
  }
}
checked "not read" {
  read_sdc $sdc
}

# ---------------------------------------------------------------
# Clocks and paths
# ---------------------------------------------------------------
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[lsort $clocks] ne [lsort $::env(READ_CLOCKS)]} {
  read_fail "clocks [lsort $clocks], expected [lsort $::env(READ_CLOCKS)]"
}

set text [checked "report_checks failed" {
  report_checks -path_delay max -group_path_count 1
  report_checks -path_delay min -group_path_count 1
}]
set paths [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]
if {$paths < 2 * [llength $clocks]} {
  read_fail "$paths paths reported, expected a setup and a hold path of each clock"
}

puts "clocks [lsort $clocks]"
puts [format "figures setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
puts "HANDOFF PASS $view: $count commands read in plain sta from [file tail [pwd]],\
  [llength $netlists] netlist and [llength $libraries] Liberty files, $paths paths reported"
