# ---------------------------------------------------------------
# m6_cut_over_partition.tcl  Five of six M6 straps cut over u_port2
# ---------------------------------------------------------------
# Sourced by ir_flat.tcl after the partitions are flattened. Each M6
# strap of the top that crosses the mirrored u_port2 keeps only its
# parts beside the partition, except every sixth one. The partition's
# current then reaches its M5 straps through the few M6 straps left,
# which the single-node load of ir_top.tcl never exercised.
set block [ord::get_db_block]
set outline [[$block findInst u_port2] getBBox]
set left  [$outline xMin]
set right [$outline xMax]

foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"
          && [$box xMin] < $right && [$box xMax] > $left
          && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
        lappend straps [list [$box yMin] $box]
      }
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $straps] {
    set box [lindex $entry 1]
    if {[incr index] % 6} {
      set swire [$box getSWire]
      set layer [$box getTechLayer]
      set type  [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      if {$x1 < $left} {
        odb::dbSBox_create $swire $layer $x1 $y1 $left $y2 $type
      }
      if {$x2 > $right} {
        odb::dbSBox_create $swire $layer $right $y1 $x2 $y2 $type
      }
    }
  }
  puts "case: $name [expr {$index - $index / 6}] of $index M6 straps cut over u_port2"
}
