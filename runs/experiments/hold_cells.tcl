# ---------------------------------------------------------------
# hold_cells.tcl  Hold repair with and without the HB delay cells
# ---------------------------------------------------------------
# Experiment on the partition's tree-stage database. The tree stage's
# hold buffers are removed and hold is repaired again at the routing
# stage's 16 ps margin, with placement parasitics and scan_en free, once
# with the flow's cell list (HB cells barred by *xp*) and once with the
# HB delay cells freed. Prints the count and area of the hold cells.
#   FREE_HB=0|1 THREADS=2 LIB_DIR=build/platform/lib \
#     openroad -no_init -exit runs/experiments/hold_cells.tcl
set out     build/xdb_port
set lib_dir $::env(LIB_DIR)
read_db $out/4_cts.odb
set_thread_count $::env(THREADS)

# The tree stage's two-corner session, as in flow/cts_port.tcl
define_corners SS FF
foreach corner {SS FF} {
  set libraries {}
  foreach flavour {LVT SLVT} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R}
set ::clock_tree_built 1
read_sdc constraints/xdb_port.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$::env(FREE_HB)} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  puts "freed [llength [get_lib_cells HB*_ASAP7_75t_L]] HB cells"
}
estimate_parasitics -placement

# The tree stage's hold buffers out; an empty list would strip every
# buffer, the clock tree's too
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "no hold buffers in $out/4_cts.odb"
}
puts "removing [llength $names] hold buffers"
remove_buffers {*}$names
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 16 -max_buffer_percent 30
report_worst_slack -min -digits 1

# Hold cells against the area of the logic cells (no tap or fill)
set count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr count
    set hold_area [expr {$hold_area + $area}]
    incr masters([$master getName])
  }
}
puts [format "RESULT FREE_HB=%s hold %d cells %.1f um2 of %.1f (%.2f%%)" \
  $::env(FREE_HB) $count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
foreach name [lsort [array names masters]] {
  puts "  $name $masters($name)"
}
