# ---------------------------------------------------------------
# flat_pin_slew.tcl  Flat path through a partition input, with slews
# ---------------------------------------------------------------
# Run from the repository root in sta with the settings of
# scripts/flat_load.tcl (make flat-timing's session for func SS).
# PROBE_PINS lists the partition pins to trace.
source scripts/flat_load.tcl

foreach pin $::env(PROBE_PINS) {
  report_checks -through [get_pins $pin] -fields {slew cap input_pins} -digits 1
}
