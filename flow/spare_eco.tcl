# ---------------------------------------------------------------
# spare_eco.tcl  Metal-only change into spare cells
# ---------------------------------------------------------------
# Wires two spare inverters of one cluster into one functional net as
# an inverter pair, on a copy of the final database, and routes the
# touched nets alone. ECO_NET names the net and ECO_CLUSTER the cluster;
# by default the trial takes the full cluster nearest the core's centre
# and the nearest net that has a functional driver and loads. ECO_FROM
# names another start than the final database.
set level $::env(LEVEL)
set out   build/$level
set trial $out/trial
file mkdir $trial
read_db [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "$out/6_final.odb"}]
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Cluster and net
# ---------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

if {[info exists ::env(ECO_CLUSTER)] && $::env(ECO_CLUSTER) ne ""} {
  set cluster $::env(ECO_CLUSTER)
} else {
  set cluster ""
  set best 1e30
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_invx1_0$} [$inst getName] -> name]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
    if {$distance < $best} {
      set best $distance
      set cluster $name
    }
  }
}
set first  [$block findInst ${cluster}_invx1_0]
set second [$block findInst ${cluster}_invx1_1]
if {$first eq "NULL" || $second eq "NULL"} {
  error "cluster $cluster has no two spare inverters"
}
lassign [centre $first] cluster_x cluster_y

# A net of the functional logic: a standard-cell driver, loads and no
# port, and no clock, scan, tie or spare pin
proc usable {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return 0
  }
  if {[string match spare_* [$net getName]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [regexp {^(TIE|ICG|clkbuf|BUF)} [$master getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

if {[info exists ::env(ECO_NET)] && $::env(ECO_NET) ne ""} {
  set net [$block findNet $::env(ECO_NET)]
  if {$net eq "NULL" || ![usable $net]} {
    error "$::env(ECO_NET) is not a functional net that the trial can split"
  }
} else {
  set net ""
  set best 1e30
  foreach candidate [$block getNets] {
    if {![usable $candidate]} continue
    lassign [centre [[$candidate getFirstOutput] getInst]] x y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance < $best} {
      set best $distance
      set net $candidate
    }
  }
  if {$net eq ""} {
    error "no functional net to split"
  }
}
set net_name [$net getName]
set driver   [$net getFirstOutput]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts [format "spare ECO: %s (driver %s/%s, %d loads) through %s and %s" $net_name \
  [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $loads] [$first getName] [$second getName]]

# ---------------------------------------------------------------
# Change
# ---------------------------------------------------------------
# Global routes of the whole block first, so that only the nets touched
# below are routed again
set_routing_layers -signal [expr {$level eq "xdb_port" ? "M2-M5" : "M2-M7"}]
global_route -start_incremental

set ties {}
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  set tie [[$inst findITerm A] getNet]
  if {$tie ni $ties} {
    lappend ties $tie
  }
}
foreach tie $ties {
  $tie setDoNotTouch 0
}

set middle [odb::dbNet_create $block ${net_name}_spare_mid]
set output [odb::dbNet_create $block ${net_name}_spare_out]
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $output
}
foreach tie $ties {
  $tie setDoNotTouch 1
}

# The split net and the tie nets lose pins, so their wires go
set touched [list $net {*}$ties $middle $output]
foreach changed [list $net {*}$ties] {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Detailed routing can stop with DRT-1231, a pin without an access
# point, on a net that the change did not touch: on the release top it
# stopped so after 31 minutes at u_spine.error_words[33]'s scan-enable
# pin. A second detailed_route in the same session ended its first pass
# with 571 markers, about twice the first session's 286, so the trial
# starts again in a new session instead (the make recipe, exit status 3),
# with the wires of the nets in $trial/reopen_nets.txt destroyed as well.
set reopen_file $trial/reopen_nets.txt
set reopened {}
if {[file exists $reopen_file]} {
  set handle [open $reopen_file]
  foreach name [split [string trim [read $handle]] \n] {
    set reopen [$block findNet $name]
    if {$reopen eq "NULL"} {
      error "$reopen_file names $name, which the database does not hold"
    }
    set wire [$reopen getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend reopened $reopen
    lappend touched $reopen
  }
  close $handle
}
global_route -end_incremental

set log $trial/detailed_route.log
if {[catch {
  # tee runs the command as given, without substitution, so the list is
  # built here
  tee -file $log [list detailed_route \
    -output_drc      $trial/spare_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1]
} message]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "detailed routing stopped: $message"
  }
  set handle [open $reopen_file a]
  foreach {- name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $name, which the database does not hold"
    }
    puts "spare ECO: detailed routing stopped at $name without an access point; [[$iterm getNet] getName] is routed again in a new session"
    puts $handle [[$iterm getNet] getName]
  }
  close $handle
  exit 3
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "detailed routing left $markers markers"
}

set report [open $trial/spare_eco.txt w]
puts $report "Metal-only change of $level into $cluster"
puts $report "net $net_name, driver [[$driver getInst] getName]/[[$driver getMTerm] getName], [llength $loads] loads moved"
puts $report "inverters [$first getName] -> ${net_name}_spare_mid -> [$second getName] -> ${net_name}_spare_out"
foreach changed $touched {
  puts $report "routed [$changed getName]: [expr {[$changed getWire] ne "NULL" ? "wired" : "no wire"}]"
}
puts $report "nets routed again after DRT-1231 in earlier sessions: [llength $reopened]"
foreach net $reopened {
  puts $report "  [$net getName]"
}
close $report
write_db $trial/5_trial.odb
