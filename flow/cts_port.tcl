# ---------------------------------------------------------------
# cts_port.tcl  Partition clock tree and post-tree repair
# ---------------------------------------------------------------
set out      build/xdb_port
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(LIB_DIR)
read_db $out/3_place.odb
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Timing views, slow and fast
# ---------------------------------------------------------------
# Setup and hold are repaired at both corners in one session. LVT is the
# base flavour and SLVT is there for repair, RVT only for the clock gate.
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}
# The HB delay cells serve hold repair: at the routing stage's margin
# they need 41% fewer cells and 18% less area than BUFx2
# (runs/experiments/hold_cells.tcl)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

read_sdc constraints/xdb_port.func.sdc
source $platform/setRC.tcl

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's
# 51 ohm/um, which would size the tree for wires that it never gets.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK"} continue
    dict lappend sram_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "sram clock pins: [llength [concat {*}[dict values $sram_clock_pins]]] taken off the clock net"

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Built from the partition's clock pin. The gated branches behind the
# ICGx1 cells are clock nets of their own and get their own subtrees.
# Level balancing gives them about as many stages as the free branches.
clock_tree_synthesis \
  -root_buf    BUFx12_ASAP7_75t_L \
  -buf_list    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr   none \
  -dont_use_dummy_load \
  -balance_levels \
  -repair_clock_nets

# ---------------------------------------------------------------
# SRAM clock buffers
# ---------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the
# register leaf buffer nearest its clock pin, so that it is clocked at the
# depth of the registers around it. A clock pin loads 25 fF, too much to
# add to a leaf net that already drives its registers. Leaves behind a
# clock gate are passed over.
proc ungated {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

proc leaf_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        if {[ungated $inst]} {
          lappend found $inst
        }
        break
      }
    }
  }
  return $found
}

set leaves [leaf_buffers]
set sram_index 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {inst pins} $sram_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $feed
  }

  set names [lmap iterm $pins {expr {"[$inst getName]/[[$iterm getMTerm] getName]"}}]
  insert_buffer \
    -buffer_cell  BUFx8_ASAP7_75t_L \
    -net          [$feed getName] \
    -load_pins    [get_pins $names] \
    -location     [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name  clkbuf_sram_$sram_index \
    -net_name     clk_sram_$sram_index
  puts "sram clock: [$inst getName] on [$feed getName], [format %.1f [expr {double($best) / $dbu}]] um from leaf [$nearest getName]"
  incr sram_index
}

# ---------------------------------------------------------------
# Gated branch trim
# ---------------------------------------------------------------
# Level balancing still leaves some gated branches up to 60 ps ahead of
# the free registers, and the scan chains hop between the two. Buffers
# ahead of a gate's clock pin bring its registers' mean arrival at SS to
# within half a buffer of the free registers' mean.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      lappend sinks [$inst getName]/CLK
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set free_registers [clock_sinks [$block findNet clk]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}

set trim_buffer BUFx4_ASAP7_75t_L
set half_step   10.0
set trimmed     0
for {set pass 0} {$pass < 8} {incr pass} {
  set target [mean_arrival $free_registers]
  set inserted 0
  dict for {gate sinks} $gates {
    if {$target - [mean_arrival $sinks] < $half_step} continue
    set clock_pin [get_pins $gate/CLK]
    lassign [[$block findInst $gate] getLocation] x y
    insert_buffer \
      -buffer_cell $trim_buffer \
      -net         [get_full_name [get_nets -of_objects $clock_pin]] \
      -load_pins   $clock_pin \
      -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_trim_$trimmed
    incr trimmed
    incr inserted
  }
  if {!$inserted} break
}
puts "gate trim: $trimmed buffers, free registers at [format %.1f [mean_arrival $free_registers]] ps"
dict for {gate sinks} $gates {
  puts [format "gate trim: %-60s %4d registers at %6.1f ps" $gate [llength $sinks] [mean_arrival $sinks]]
}
detailed_placement

# ---------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------
# Read again, so that the port delays count from the registers' mean
# clock arrival and the clock is propagated
set ::clock_tree_built 1
read_sdc constraints/xdb_port.func.sdc
estimate_parasitics -placement

report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1

# ---------------------------------------------------------------
# Scan chains by leaf
# ---------------------------------------------------------------
set level       xdb_port
set chain_order leaf
source flow/scan_stitch.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10

# Hold is repaired with scan_en free, so that the shift paths of scan
# mode are held too. Hold checks do not depend on the period.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
set report $out/reports/cts_timing.txt
file mkdir $out/reports

set cells       0
set slvt        0
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set handle [open $report w]
puts $handle "Clock tree of xdb_port, func mode, SS and FF"
puts $handle "cells        $cells"
puts $handle "SLVT         $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts $handle "hold buffers $hold_count, [format %.1f $hold_area] um2 ([format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area)"
foreach corner {SS FF} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s %s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $handle
foreach command {
  "report_clock_latency -scenes SS -digits 1"
  "report_clock_latency -scenes FF -digits 1"
  "report_design_area"
  "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  "report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1"
  "report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1"
} {
  tee -quiet -append -file $report $command
}
report_cts -out_file $out/reports/cts.txt

write_db $out/4_1_tree.odb
