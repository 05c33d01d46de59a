# ---------------------------------------------------------------
# hold_cells_bridge.tcl  Top hold repair with and without the HB cells
# ---------------------------------------------------------------
# Experiment on the top's tree-stage database. The tree stage's hold
# buffers are removed and hold is repaired again at the tree stage's
# 10 ps margin with placement parasitics, in the tree stage's session
# (SS and FF, the partition's views of each corner), once with the
# flow's cell list (HB cells barred by *xp*) and once with the HB delay
# cells freed. Prints the count and area of the hold cells and the kind
# of endpoint (scan input or data) that each inserted cell drives.
#   FREE_HB=0|1 THREADS=2 LIB_DIR=build/platform/lib FLOW_HOME=/opt/orfs/flow \
#     openroad -no_init -exit runs/experiments/hold_cells_bridge.tcl
set out        build/xdb_bridge
set lib_dir    $::env(LIB_DIR)
set port_views build/xdb_port/views
read_db $out/4_cts.odb
set_thread_count $::env(THREADS)

define_corners SS FF
foreach corner {SS FF} role {slow fast} {
  foreach flavour {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $port_views/xdb_port_$role.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R}
set ::clock_tree_built 1
read_sdc constraints/xdb_bridge.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The clock wires as the tree stage estimates them (flow/htree_bridge.tcl)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# FREE_HB=1 frees every HB cell, FREE_HB=12 only HB1xp67 and HB2xp67,
# whose delay at SS is the smaller
if {$::env(FREE_HB) eq "1"} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
} elseif {$::env(FREE_HB) eq "12"} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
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
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
report_worst_slack -min -digits 1
# Setup after the hold repair: the repair guards setup with the delays
# that it reckons, and a slow delay cell on a long path can break it
set setup_after [sta::time_sta_ui [sta::worst_slack_scene SS max]]
puts [format "setup after the hold repair at SS: %.1f ps" $setup_after]

# Hold cells against the area of the standard cells (no tap or fill)
set count 0
set hold_area 0.0
set cell_area 0.0
array set ends {SI 0 D 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match hold* [$inst getName]]} continue
  incr count
  set hold_area [expr {$hold_area + $area}]
  incr masters([$master getName])
  # What the cell drives: a flop's scan input, its data input or more hold cells
  set kind other
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SI D}} {
      set kind $pin
    }
  }
  incr ends($kind)
}
puts [format "RESULT FREE_HB=%s hold %d cells %.1f um2 of %.1f (%.2f%%); last cell before SI %d, D %d, other %d; setup at SS %.1f ps" \
  $::env(FREE_HB) $count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] $ends(SI) $ends(D) $ends(other) $setup_after]
foreach name [lsort [array names masters]] {
  puts "  $name $masters($name)"
}
