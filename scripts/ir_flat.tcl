# ---------------------------------------------------------------
# ir_flat.tcl  Static drop of the top with flattened partitions
# ---------------------------------------------------------------
proc flat_fail {message} {
  puts "FLATIR FAIL: $message"
  exit 1
}

foreach name {IR_TOP_DB IR_PORT_DB IR_TOP_POWER IR_PORT_POWER IR_SUPPLY IR_LIMIT_PCT IR_TOP_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
foreach name {IR_TOP_DB IR_PORT_DB IR_TOP_POWER IR_PORT_POWER} {
  if {![file readable $::env($name)]} {
    flat_fail "no file $::env($name) ($name)"
  }
}
set out $::env(IR_OUT)
file mkdir $out
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# ---------------------------------------------------------------
# Databases
# ---------------------------------------------------------------
# Both are read into this session only and never written back
read_db $::env(IR_TOP_DB)
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set top   [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

set port_db [odb::dbDatabase_create]
odb::read_db $port_db $::env(IR_PORT_DB)
set port [[$port_db getChip] getBlock]
if {$port eq "NULL"} {
  flat_fail "$::env(IR_PORT_DB) holds no design"
}
set port_name [$port getName]
if {[$port_db getDbuPerMicron] != $dbu} {
  flat_fail "$port_name has [$port_db getDbuPerMicron] database units per micron, the top $dbu"
}

set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $port_name} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  flat_fail "[llength $partitions] instances of $port_name found, 4 expected"
}

# The abstract's outline must be the partition's die, or no copy lands
# where the top placed it
set port_die [$port getDieArea]
set abstract [[lindex $partitions 0] getMaster]
if {[$port_die xMin] != 0 || [$port_die yMin] != 0
    || [$port_die xMax] != [$abstract getWidth] || [$port_die yMax] != [$abstract getHeight]} {
  flat_fail "$port_name die ([$port_die xMin] [$port_die yMin] [$port_die xMax] [$port_die yMax]) is not its abstract's outline"
}

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------
foreach name {VDD VSS} {
  set net [$top findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    flat_fail "the top has no special net $name"
  }
  set top_net($name) $net
}
set port_supplies {}
foreach net [$port getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![info exists top_net([$net getName])]} {
      flat_fail "$port_name supply net [$net getName] has no net of that name at the top"
    }
    lappend port_supplies $net
  }
}

# analyze_power_grid feeds a net at its block pins when it has any.
# Sign-off feeds the top at its pins on their highest layer, which are
# all on M7.
foreach name {VDD VSS} {
  set pins 0
  foreach bterm [$top_net($name) getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          flat_fail "$name pin on [[$box getTechLayer] getName], M7 expected"
        }
        incr pins
      }
    }
  }
  if {!$pins} {
    flat_fail "$name has no pins to feed it"
  }
  puts [format "FLATIR %-4s %d M7 pin shapes as sources" $name $pins]
}

# ---------------------------------------------------------------
# Partition cells
# ---------------------------------------------------------------
# Each cell of the partition becomes a top instance named after its
# copy, with the copy's transform applied after its own. The partition
# instances lose their supply pins, so that the only current in each
# copy is that of its own cells. Cells without a signal pin are left
# out at both levels: their supply pins lie on the M1 rails and carry
# no current, and the partition's fillers alone would add about 260,000
# nodes to each copy.
proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# Taps, fillers and decaps have no signal pin and draw no current
proc has_signal {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Point and box of the partition in the top's coordinates
proc to_top {partition x y} {
  lassign [$partition getOrigin] ox oy
  switch [$partition getOrient] {
    R0   { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
    MX   { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
    MY   { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
    R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
  }
}

proc box_to_top {partition x1 y1 x2 y2} {
  lassign [to_top $partition $x1 $y1] ax ay
  lassign [to_top $partition $x2 $y2] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

set unplaced {}
set port_cells 0
set physical 0
foreach partition $partitions {
  set copy_of([$partition getName]) $partition
  if {![$partition isPlaced]} {
    flat_fail "[$partition getName] is not placed"
  }
  if {[$partition getOrient] ni {R0 MX MY R180}} {
    flat_fail "[$partition getName] is turned [$partition getOrient]; only R0, MX, MY and R180 are handled"
  }
  foreach iterm [$partition getITerms] {
    if {[is_supply $iterm] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set parent [$partition getTransform]
  set prefix [$partition getName]
  foreach inst [$port getInsts] {
    if {![has_signal [$inst getMaster]]} {
      incr physical
      continue
    }
    set master [$db findMaster [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
      flat_fail "no master [[$inst getMaster] getName] in the top's libraries"
    }
    set copy [odb::dbInst_create $top $master $prefix/[$inst getName]]
    if {![$inst isPlaced]} {
      lappend unplaced $prefix/[$inst getName]
      continue
    }
    set transform [$inst getTransform]
    $transform concat $parent
    $copy setTransform $transform
    $copy setPlacementStatus FIRM
    set bbox [$inst getBBox]
    set copy_bbox [$copy getBBox]
    if {[box_to_top $partition [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        ne [list [$copy_bbox xMin] [$copy_bbox yMin] [$copy_bbox xMax] [$copy_bbox yMax]]} {
      flat_fail "$prefix/[$inst getName] is not where [$partition getName] places it"
    }
    foreach iterm [$inst getITerms] {
      if {[is_supply $iterm] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $top_net([[$iterm getNet] getName])
      }
    }
    incr port_cells
  }
}
puts "FLATIR $port_cells cells of [llength $partitions] copies of $port_name placed, $physical without a signal pin left out ([elapsed])"

# ---------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------
# The vias are rebuilt from their boxes in the top block under the
# partition's name. Every via of the partition grid is centred on its
# origin, so a mirrored copy uses it unchanged.
proc top_via {via} {
  global top tech copied_vias port_name
  if {[info exists copied_vias($via)]} {
    return $copied_vias($via)
  }
  set bbox [$via getBBox]
  if {[$bbox xMin] != -[$bbox xMax] || [$bbox yMin] != -[$bbox yMax]} {
    flat_fail "via [$via getName] of $port_name is not centred on its origin"
  }
  set copy [odb::dbVia_create $top $port_name/[$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set copied_vias($via) $copy
  return $copy
}

# A probe of no power sits on every via from M4 to M5 of the partition
# grid, where each copy draws its current from its M5 straps, and the
# voltage file gives the drop there. Each net has a probe master of its
# own, so that neither net gains a shape of the other. The masters come
# from a LEF written here, because the timer crashes on a master that
# read_lef did not bring in.
set probe_size 48
set probe_lef [open $out/m5_probes.lef w]
puts $probe_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach {name use} {VDD POWER VSS GROUND} {
  set size [expr {double($probe_size) / $dbu}]
  puts $probe_lef "MACRO M5_PROBE_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $probe_lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $probe_lef "        RECT 0 0 $size $size ;\n    END\n  END $name\nEND M5_PROBE_$name\n"
}
puts $probe_lef "END LIBRARY"
close $probe_lef
read_lef -library $out/m5_probes.lef
foreach name {VDD VSS} {
  set probe_master($name) [$db findMaster M5_PROBE_$name]
  if {$probe_master($name) eq "NULL"} {
    flat_fail "no probe master M5_PROBE_$name after reading $out/m5_probes.lef"
  }
}
set probe_lib [$probe_master(VDD) getLib]

set shapes 0
set probes 0
foreach partition $partitions {
  set prefix [$partition getName]
  foreach net $port_supplies {
    set name [$net getName]
    set swire [odb::dbSWire_create $top_net($name) ROUTED]
    foreach source [$net getSWires] {
      foreach box [$source getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via ne "NULL"} {
            set via [$tech findVia [$via getName]]
          } else {
            set via [top_via [$box getBlockVia]]
          }
          lassign [to_top $partition {*}[$box getViaXY]] x y
          odb::dbSBox_create $swire $via $x $y [$box getWireShapeType]
          if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
            set probe [odb::dbInst_create $top $probe_master($name) $prefix/m5_probe_$name/[incr probes]]
            $probe setOrient R0
            $probe setLocation [expr {$x - $probe_size / 2}] [expr {$y - $probe_size / 2}]
            $probe setPlacementStatus FIRM
            [$probe findITerm $name] connect $top_net($name)
          }
        } else {
          odb::dbSBox_create $swire [$tech findLayer [[$box getTechLayer] getName]] \
            {*}[box_to_top $partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$box getWireShapeType]
        }
        incr shapes
      }
    }
  }
}
puts "FLATIR $shapes grid shapes and $probes M5 probes added ([elapsed])"

if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  source $::env(IR_CASE)
}

# ---------------------------------------------------------------
# Power from sign-off's instance reports
# ---------------------------------------------------------------
# The columns are found by name, and the power column must state its
# unit. Names are compared without their escapes, which the database
# keeps and sign-off's reports drop.
proc read_power {file} {
  set handle [open $file r]
  set header [split [string tolower [gets $handle]] \t]
  set name_column -1
  foreach name {instance name} {
    if {[set name_column [lsearch -exact $header $name]] >= 0} {
      break
    }
  }
  set power_column -1
  foreach {name scale} {total_mw 1e-3 power_mw 1e-3 total_w 1.0 power_w 1.0} {
    if {[set power_column [lsearch -exact $header $name]] >= 0} {
      break
    }
  }
  if {$name_column < 0 || $power_column < 0} {
    close $handle
    flat_fail "$file has no instance column or no total power column in mW or W: $header"
  }
  set powers [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power]} {
      close $handle
      flat_fail "unparsed line in $file: $line"
    }
    dict set powers [string map {\\ ""} [lindex $fields $name_column]] [expr {$power * $scale}]
  }
  close $handle
  if {![dict size $powers]} {
    flat_fail "$file has no instances"
  }
  return $powers
}
set port_power [read_power $::env(IR_PORT_POWER)]
set top_power  [read_power $::env(IR_TOP_POWER)]

# Each level's [power] macro_mw, master and mW in pairs, which sign-off
# adds to each instance of the macro in its own drop analysis
foreach {level name} {port IR_PORT_MACRO_MW top IR_TOP_MACRO_MW} {
  set macro_mw($level) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {[llength $macro_mw($level)] % 2} {
    flat_fail "$name is not pairs of master and mW: $macro_mw($level)"
  }
}

proc supplied {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} {
      if {[$iterm getNet] eq "NULL"} {
        return 0
      }
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [expr {"VDD" in $nets && "VSS" in $nets}]
}

set scene [sta::cmd_scene]
set unpowered {}
set unsupplied {}
set total(top) 0.0
set total(port) 0.0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $port_name || [$master getLib] eq $probe_lib} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^([^/]+)/(.*)$} $name -> prefix cell] && [info exists copy_of($prefix)]} {
    set level port
    set key [string map {\\ ""} $cell]
    set powers $port_power
  } else {
    set level top
    set key [string map {\\ ""} $name]
    set powers $top_power
  }
  if {![has_signal $master]} {
    foreach iterm [$inst getITerms] {
      if {[is_supply $iterm] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  if {![supplied $inst]} {
    lappend unsupplied $name
    continue
  }
  if {![dict exists $powers $key]} {
    lappend unpowered $name
    continue
  }
  set power [dict get $powers $key]
  if {[dict exists $macro_mw($level) [$master getName]]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw($level) [$master getName]]}]
  }
  psm::set_inst_power $inst $scene $power
  set total($level) [expr {$total($level) + $power}]
}
foreach partition $partitions {
  psm::set_inst_power $partition $scene 0.0
}
foreach {label list} [list unplaced $unplaced "without both supplies" $unsupplied "without a power row" $unpowered] {
  if {[llength $list]} {
    flat_fail "[llength $list] instances $label, first [lindex $list 0]"
  }
}
puts [format "FLATIR power: top cells %.2f mW, partition cells %.2f mW (%.2f mW a copy), %d cells without a signal pin left out" \
  [expr {1e3 * $total(top)}] [expr {1e3 * $total(port)}] [expr {1e3 * $total(port) / [llength $partitions]}] $physical]

# ---------------------------------------------------------------
# Drop on each supply
# ---------------------------------------------------------------
# No Liberty is read, so the timer adds no power of its own to the
# instance powers above. The layer resistances are the database's.
set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT_PCT)
set top_limit $::env(IR_TOP_LIMIT_PCT)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set failures {}
set report [open $out/ir_flat.txt w]
puts $report "Static drop of $::env(IR_TOP_DB) with $port_name flattened, supply $supply V"
puts $report ""
foreach net {VDD VSS} reference [list $supply 0.0] {
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv} message]} {
    flat_fail "$net analysis stopped: $message"
  }
  puts "FLATIR $net solved ([elapsed])"
  foreach class {cells top m5} {
    set worst($class) -1.0
    set where($class) ""
  }
  set rows 0
  set voltages [open $out/$net.voltage.csv r]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      close $voltages
      flat_fail "unparsed line in $out/$net.voltage.csv: $line"
    }
    incr rows
    set drop [expr {abs($reference - $voltage)}]
    if {[string match */m5_probe_* $instance]} {
      set classes m5
    } elseif {[regexp {^([^/]+)/} $instance -> prefix] && [info exists copy_of($prefix)]} {
      set classes cells
    } else {
      set classes {cells top}
    }
    foreach class $classes {
      if {$drop > $worst($class)} {
        set worst($class) $drop
        set where($class) "$instance ($x, $y)"
      }
    }
  }
  close $voltages
  foreach class {cells top m5} {
    if {$worst($class) < 0} {
      flat_fail "$out/$net.voltage.csv has no $class rows ($rows rows)"
    }
  }
  # The drop at the partitions' M5 straps is the top grid's share and is
  # reported against it; the verdict is on the cells of both levels.
  foreach class {cells m5 top} label {"every cell" "partition M5" "top cells"} \
      bound [list $limit $top_limit $top_limit] judged {1 0 1} {
    set percent [expr {100.0 * $worst($class) / $supply}]
    set line [format "%-4s %-12s worst %6.2f mV (%.2f%%, %s %.2f%%) at %s" \
      $net $label [expr {1e3 * $worst($class)}] $percent [expr {$judged ? "limit" : "share"}] $bound $where($class)]
    puts $report $line
    puts "FLATIR $line"
    if {$percent > $bound && $judged} {
      lappend failures [format "%s %s drop %.2f%% over %.2f%%" $net $label $percent $bound]
    } elseif {$percent > $bound} {
      puts [format "FLATIR OVER %s %s drop %.2f%% over the top's %.2f%% share" $net $label $percent $bound]
    }
  }
  psm::clear_solvers
}
close $report

foreach net {VDD VSS} {
  set own [lsearch -all -inline $failures "$net *"]
  if {[llength $own]} {
    puts "FLATIR FAIL $net: [join $own {; }]"
  } else {
    puts "FLATIR PASS $net"
  }
}
puts "FLATIR run time [elapsed]"
if {[llength $failures]} {
  exit 1
}
puts "FLATIR PASS"
