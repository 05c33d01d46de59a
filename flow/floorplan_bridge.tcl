# ---------------------------------------------------------------
# floorplan_bridge.tcl  Bridge outline, partitions, spine and pins
# ---------------------------------------------------------------
source flow/platform.tcl
read_lef build/xdb_port/views/xdb_port.lef
read_liberty build/xdb_port/views/xdb_port_slow.lib

set out build/xdb_bridge
read_verilog $out/1_synth.v
link_design xdb_bridge

# ---------------------------------------------------------------
# Scan flops of the spine
# ---------------------------------------------------------------
set scan_exclude_file $out/sync_flops.txt
source flow/scan_swap.tcl

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set partitions {}
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "xdb_port"} {
    lappend partitions [$inst getName]
  } elseif {![$master isBlock]} {
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "expected four xdb_port instances, found: $partitions"
}
set port_master   [[$block findInst [lindex $partitions 0]] getMaster]
set port_width    [expr {double([$port_master getWidth]) / $dbu}]
set port_height   [expr {double([$port_master getHeight]) / $dbu}]

# The spine is a column as tall as a partition, at the partition's 52%
set utilization 0.52
set site_width  0.054
set row_height  0.270
set channel     [expr {ceil(8.0 / $site_width) * $site_width}]
set edge_band   [expr {10 * $row_height}]
set margin      [expr {2 * $row_height}]
set spine_width [expr {ceil($spine_area / $utilization / $port_height / $site_width) * $site_width}]

# West half from the die edge inward. R0 origins sit on the 0.144 um
# grid on which the partitions' M3 and M5 pins meet the top's tracks.
# The east half mirrors the west about the spine's centre line, which is
# put at 0.009 um past a multiple of 0.072 um so that the MY copies land
# on the same grid.
proc on_grid {value pitch offset} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}
set port0_x    [on_grid [expr {$margin + $edge_band}] 0.144 0]
set port1_x    [on_grid [expr {$port0_x + $port_width + $channel}] 0.144 0]
set spine_left [expr {$port1_x + $port_width + $channel}]
set centre     [on_grid [expr {$spine_left + $spine_width / 2}] 0.072 0.009]

set core_height [expr {ceil(($port_height + 2 * $edge_band) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]

# Outline goal of the top. Where the column at 52% would pass it, the
# column narrows to the widest that keeps within it, and the spine's cells
# may then fill it up to 55%.
set outline_goal    96882.0
set utilization_max 0.55
set centre_max [expr {floor(($outline_goal / $die_height / 2 - 0.009) / 0.072 + 1e-6) * 0.072 + 0.009}]
if {$centre > $centre_max} {
  set centre $centre_max
}
set spine_right [expr {2 * $centre - $spine_left}]
set spine_fill  [expr {$spine_area / ($spine_right - $spine_left) / $port_height}]
if {$spine_fill > $utilization_max} {
  error "the spine's cells fill [format %.1f [expr {100 * $spine_fill}]]% of the column that the outline goal allows"
}
set positions [list \
  $port0_x R0 \
  $port1_x R0 \
  [expr {2 * $centre - $port1_x - $port_width}] MY \
  [expr {2 * $centre - $port0_x - $port_width}] MY]

set die_width   [expr {2 * $centre}]
set core_width  [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

puts "outline: spine cells       [format %9.1f $spine_area] um2"
puts "outline: spine column      [format %.3f [expr {$spine_right - $spine_left}]] um wide, [format %.3f $spine_width] for [expr {int($utilization * 100)}]% over [format %.3f $port_height] um, filled to [format %.1f [expr {100 * $spine_fill}]]%"
puts "outline: partition         [format %.3f $port_width] x [format %.3f $port_height] um"
puts "outline: channels          [format %.3f $channel] um or a little more, edge bands [format %.3f $edge_band] um"
puts "outline: die               [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source flow/tracks.tcl

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------
# u_port0 and u_port1 west of the spine as drawn, u_port2 and u_port3
# mirrored east of it
set bottom [on_grid [expr {$margin + $edge_band}] 0.048 0]
foreach name $partitions {x orient} $positions {
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "partition: $name $orient at ([format %.3f $x], [format %.3f $bottom])"
}

# ---------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.5 \
  -halo_width_y 0.5

# ---------------------------------------------------------------
# Spine region
# ---------------------------------------------------------------
# The spine's own cells stay in its column. Channels and edge bands are
# left for the tree's taps, hold buffers and port buffers.
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {int($spine_left * $dbu)}] [expr {int($bottom * $dbu)}] \
  [expr {int($spine_right * $dbu)}] [expr {int(($bottom + $port_height) * $dbu)}]
set group [odb::dbGroup_create $region spine]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $group addInst $inst
  }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# M3 takes only the widths of its width table (0.018 um, then 0.09 um
# and up), so a 0.024 um pin there leaves the router no legal access
set pin_width {M3 0.018 M4 0.024 M5 0.024}

# Each s_ and n_ pin lies on the die edge straight over the partition
# pin that it feeds, on the same layer
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {[sn]_*} $name]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xdb_port"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "top port $name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  if {[string match s_* $name]} {
    set y 0
  } else {
    set y $die_top
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [dict get $pin_width $layer] 0.2] -force_to_die_boundary
}

# APB, scan, clocks and resets at the spine's south end
set spine_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match {[sn]_*} $name]} continue
  lappend spine_pins $name
}
set spine_pins [lsort -dictionary $spine_pins]
set step [expr {($spine_width - 1.0) / [llength $spine_pins]}]
set index 0
foreach name $spine_pins {
  set layer [lindex {M3 M5} [expr {$index % 2}]]
  set x [expr {$spine_left + 0.5 + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list [dict get $pin_width $layer] 0.2] -force_to_die_boundary
  incr index
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M2-M7

report_design_area
write_db $out/2_floorplan.odb
