# ---------------------------------------------------------------
# sparse_m6.tcl  Top grid with five of six M6 straps removed
# ---------------------------------------------------------------
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend boxes $box
      }
    }
  }
  set index 0
  foreach box $boxes {
    if {$index % 6} {
      odb::dbSBox_destroy $box
    }
    incr index
  }
}
