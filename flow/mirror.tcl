# ---------------------------------------------------------------
# mirror.tcl  Cell mirroring, placement checks and reports
# ---------------------------------------------------------------
# Mirroring runs in a session of its own that starts from the saved
# detailed placement. Run in the placement session, its result varied
# from run to run on the same input (23,796 to 23,799 cells mirrored),
# while from the saved database, before anything else is loaded, it
# repeats exactly.
set level $::env(LEVEL)
set out   build/$level
read_db $out/3_2_detail.odb
optimize_mirroring

source flow/platform.tcl

# The partition's own timing view at the top
if {$level eq "xdb_bridge"} {
  read_liberty build/xdb_port/views/xdb_port_slow.lib
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# A pattern that matches nothing only warns, so the log is searched
tee -quiet -variable sdc_log "read_sdc constraints/$level.func.sdc"
puts $sdc_log
if {[regexp {not found} $sdc_log]} {
  error "a constraint in constraints/$level.func.sdc matches nothing"
}
source $platform/setRC.tcl

# ---------------------------------------------------------------
# Placement check
# ---------------------------------------------------------------
check_placement -verbose

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "timing setup is incomplete"
}

global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
set report $out/reports/place_timing.txt
file mkdir $out/reports

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set handle [open $report w]
puts $handle "Placed timing of $level at SS, func mode"
puts $handle "cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $handle
foreach command {
  "report_wns -digits 1"
  "report_tns -digits 1"
  "report_worst_slack -max -digits 1"
  "report_design_area"
  "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  "report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1"
} {
  tee -quiet -append -file $report $command
}

write_db $out/3_place.odb

# ---------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------
# Read only: the global routes are not written back
tee -quiet -file $out/reports/place_congestion.txt "global_route -allow_congestion -verbose"
