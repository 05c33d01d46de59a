# ---------------------------------------------------------------
# handoff_lef.tcl  Abstract of the routed bridge
# ---------------------------------------------------------------
# openroad -no_init -exit scripts/handoff_lef.tcl, with HANDOFF_DB (the
# top's 6_final.odb) and HANDOFF_LEF (file to write).

proc handoff_fail {message} {
  puts "HANDOFF FAIL xdb_bridge.lef: $message"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_DB)]} {
  handoff_fail "$::env(HANDOFF_DB) not found"
}
set_thread_count 1
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "xdb_bridge"} {
  handoff_fail "$::env(HANDOFF_DB) holds no xdb_bridge"
}

# ---------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------
# The grid's M7 straps are the supply pins (pdn_bridge.tcl, -pins M7),
# so the abstract takes them as VDD and VSS shapes
foreach {net use} {VDD POWER VSS GROUND} {
  set term [$block findBTerm $net]
  if {$term eq "NULL" || [$term getSigType] ne $use} {
    handoff_fail "no $use pin $net in the database"
  }
  set shapes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        incr shapes
      }
    }
  }
  puts "$net: $shapes M7 pin shapes"
  if {!$shapes} {
    handoff_fail "$net has no M7 pin shape"
  }
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
# Each layer that the layout occupies is blocked over the whole core, as
# in the partition's abstract, so the chip routes over the block on M8
# and M9 only
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Generator line
set handle [open $::env(HANDOFF_LEF) r]
set text [read $handle]
close $handle
set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle "# xdb_bridge abstract, written by scripts/handoff_lef.tcl from $::env(HANDOFF_DB)\n$text"
close $handle
