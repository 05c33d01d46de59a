# ---------------------------------------------------------------
# handoff_liberty.tcl  Bridge timing view from the flat layout
# ---------------------------------------------------------------
# sta -no_init -exit scripts/handoff_liberty.tcl, one session a corner,
# settings as in flat_load.tcl (MODE func) and HANDOFF_LIB, the file to
# write. The role name (slow, typical, fast) follows CORNER.

proc handoff_fail {message} {
  puts "HANDOFF FAIL xdb_bridge Liberty: $message"
  exit 1
}

if {![info exists ::env(HANDOFF_LIB)] || $::env(HANDOFF_LIB) eq ""} {
  handoff_fail "HANDOFF_LIB is not set"
}
if {![info exists ::env(MODE)] || $::env(MODE) ne "func"} {
  handoff_fail "the view is written in func mode only"
}
sta::set_thread_count 1

# ---------------------------------------------------------------
# Flat design without input drivers
# ---------------------------------------------------------------
# The bridge constraints drive every input, the clocks included, from a
# BUFx2. The view is written without that driver, as the partition's
# are, because its arcs would otherwise carry the driver's delay and the
# chip would count it twice. OpenSTA has no command that removes a
# driving cell, so the command does nothing while the constraints are
# read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source scripts/flat_load.tcl
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

if {$unannotated > 0} {
  handoff_fail "$unannotated loaded drivers without parasitics, see $annotation"
}

# ---------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name xdb_bridge_$role -cell_name xdb_bridge $::env(HANDOFF_LIB)

# Generator in the library's comment
set handle [open $::env(HANDOFF_LIB) r]
set text [read $handle]
close $handle
set generator "written by scripts/handoff_liberty.tcl from the flat layout, func mode, $corner"
if {![regsub {comment\s*: "";} $text "comment : \"xdb_bridge_$role $generator\";" text]} {
  handoff_fail "no comment attribute in $::env(HANDOFF_LIB)"
}
set handle [open $::env(HANDOFF_LIB) w]
puts -nonewline $handle $text
close $handle
puts "xdb_bridge_$role $generator"
