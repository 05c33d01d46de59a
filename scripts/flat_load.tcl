# ---------------------------------------------------------------
# flat_load.tcl  Both levels linked flat for one mode and corner
# ---------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_report.tcl in an sta session
# started from the repository root. Settings come from the environment:
#   FLAT_TOP       top module (xdb_bridge)
#   FLAT_NETLISTS  netlists, the partition's and the top's
#   FLAT_SPEFS     INSTANCE=FILE for each partition copy, top=FILE
#   FLAT_SDC       the mode's SDC
#   MODE, CORNER   names for the reports; CORNER also picks the Liberty
#   FLAT_OUT       report folder
#   LIB_DIR        unpacked platform Liberty
#   FLAT_CLOCKS    ideal for a trial before the clock tree

proc flat_fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEFS FLAT_SDC MODE CORNER FLAT_OUT LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set top    $::env(FLAT_TOP)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
# LVT first, so that the session's units are the cells' (ps, fF)
set lib_dir $::env(LIB_DIR)
set libraries {}
foreach flavour {LVT SLVT RVT} {
  lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]]
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
if {[llength $libraries] < 18} {
  flat_fail "Liberty for $corner incomplete in $lib_dir"
}
foreach library $libraries {
  if {![file readable $library]} {
    flat_fail "$library not found"
  }
  read_liberty $library
}

# ---------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} {
    flat_fail "netlist $netlist not found"
  }
  read_verilog $netlist
}
if {![link_design $top]} {
  flat_fail "$top does not link"
}

foreach entry $::env(FLAT_SPEFS) {
  lassign [split $entry =] instance spef
  if {![file readable $spef]} {
    flat_fail "parasitics $spef not found"
  }
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    if {[get_cells -quiet $instance] eq ""} {
      flat_fail "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
  }
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# On the final layout the port budgets count from the tree's mean
# arrival and every clock is propagated. FLAT_CLOCKS=ideal serves trial
# runs on a placed design, which has no tree yet.
set ideal_clocks [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
if {![file readable $::env(FLAT_SDC)]} {
  flat_fail "constraints $::env(FLAT_SDC) not found"
}
read_sdc $::env(FLAT_SDC)
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only, so they keep twice the cell derate
# inside the partitions, as in the partition's own constraints
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------
# Every net with a load must carry extracted parasitics. Extraction
# writes none for a net that nothing reads (an unused SRAM output, a
# buffer left without loads), so those drivers are listed apart. The
# report lists unannotated drivers, then partially annotated drivers,
# each followed by its unannotated loads at a deeper indent: a partial
# driver counts as a loaded driver without parasitics.
set annotation $out/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation r]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  flat_fail "no driver count in $annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  flat_fail "no partial driver count in $annotation"
}
set unannotated 0
set unloaded    0
set drivers     0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {![regexp {^ (\S.*)$} $line]} {
    if {[regexp {^  +\S} $line]} continue
    flat_fail "unparsed line in $annotation: $line"
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    flat_fail "$annotation names $name, which the netlist lacks"
  }
  set loads 0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne [get_full_name $pin]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$drivers != $listed + $partial} {
  flat_fail "$annotation lists $drivers drivers against its counts of $listed and $partial"
}
set handle [open $annotation a]
puts $handle "$unloaded of them drive no load, $unannotated loaded drivers lack parasitics"
close $handle
