# ---------------------------------------------------------------
# handoff_sdc.tcl  Hand-off SDC of one level and mode
# ---------------------------------------------------------------
# sta -no_init -exit scripts/handoff_sdc.tcl from the repository root.
# Settings come from the environment:
#   HANDOFF_TOP       level (xdb_port or xdb_bridge)
#   HANDOFF_MODE      func or scan
#   HANDOFF_NETLIST   the level's final netlist
#   HANDOFF_SPEF      its parasitics, %CORNER% for SS, TT or FF
#   HANDOFF_PORT_LIB  bridge only: the partition's timing view, %ROLE%
#                     for slow, typical or fast
#   HANDOFF_SDC       file to write
#   HANDOFF_FIGURES   optional file for the typical worst slacks, which
#                     the read-back compares
#   LIB_DIR           unpacked platform Liberty

proc handoff_fail {message} {
  puts "HANDOFF FAIL $::view: $message"
  exit 1
}

# Runs a step and fails on its errors and warnings. A name that
# matches nothing and a module without Liberty only warn in OpenSTA.
proc checked {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    handoff_fail "$step: $message"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    handoff_fail "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

set view "SDC"
foreach name {HANDOFF_TOP HANDOFF_MODE HANDOFF_NETLIST HANDOFF_SDC LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
}
set top  $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set view $top.$mode.sdc
set constraints constraints/$view
if {![file readable $constraints]} {
  handoff_fail "$constraints not found"
}
sta::set_thread_count 1

# ---------------------------------------------------------------
# Liberty of three corners
# ---------------------------------------------------------------
# The reference register that at_mean_arrival picks with the three
# corners loaded is nearest the mean at all of them, so one file
# serves every corner of the chip's session.
set roles {SS slow TT typical FF fast}
define_corners {*}[dict keys $roles]
set lib_dir $::env(LIB_DIR)
dict for {corner role} $roles {
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]]
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
  }
  if {$top eq "xdb_bridge"} {
    if {![info exists ::env(HANDOFF_PORT_LIB)] || $::env(HANDOFF_PORT_LIB) eq ""} {
      handoff_fail "HANDOFF_PORT_LIB is not set"
    }
    lappend libraries [string map [list %ROLE% $role] $::env(HANDOFF_PORT_LIB)]
  }
  if {[llength $libraries] < 18} {
    handoff_fail "Liberty for $corner incomplete in $lib_dir"
  }
  foreach library $libraries {
    if {![file readable $library]} {
      handoff_fail "$library not found"
    }
    read_liberty -corner $corner $library
  }
}

# ---------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------
set netlist $::env(HANDOFF_NETLIST)
if {![file readable $netlist]} {
  handoff_fail "netlist $netlist not found"
}
checked "$netlist not linked" {
  read_verilog $netlist
  if {![link_design $top]} {
    error "no $top"
  }
}

# An empty HANDOFF_SPEF serves trial runs on a netlist without
# parasitics. The reference register is then picked on wire loads only.
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
if {$spef eq ""} {
  puts "no parasitics: trial run, reference registers picked without wires"
} else {
  foreach corner [dict keys $roles] {
    set file [string map [list %CORNER% $corner] $spef]
    if {![file readable $file]} {
      handoff_fail "parasitics $file not found"
    }
    read_spef -corner $corner $file
  }
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The port delays count from the tree's mean arrival, as in sign-off
set ::clock_tree_built 1
checked "$constraints not read" {
  read_sdc $constraints
}

# ---------------------------------------------------------------
# Written file
# ---------------------------------------------------------------
set out $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $out

# write_sdc repeats each lib cell derate once for every corner, since
# the SRAM Liberty has the same library name at each. Copies after the
# first are dropped.
set handle [open $out r]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set derates {}
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    if {$line in $derates} {
      continue
    }
    lappend derates $line
  }
  lappend kept $line
}
set handle [open $out w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# ---------------------------------------------------------------
# Figures for the read-back
# ---------------------------------------------------------------
# The typical corner is the one that the read-back loads
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "clocks [lsort $clocks]"
set figures [format "figures setup %.2f hold %.2f" [worst_slack -corner TT -max] [worst_slack -corner TT -min]]
puts $figures
if {[info exists ::env(HANDOFF_FIGURES)] && $::env(HANDOFF_FIGURES) ne ""} {
  set handle [open $::env(HANDOFF_FIGURES) w]
  puts $handle $figures
  close $handle
}
puts "$view written from $constraints"
