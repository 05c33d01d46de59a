# ---------------------------------------------------------------
# place.tcl  Placement, scan stitching and repair
# ---------------------------------------------------------------
set level $::env(LEVEL)
set out   build/$level
read_db $out/2_pdn.odb
source flow/platform.tcl

# The partition's own timing view at the top
if {$level eq "xdb_bridge"} {
  read_liberty build/xdb_port/views/xdb_port_slow.lib
}

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7* *_R
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# A pattern that matches nothing only warns, so the log is searched
tee -quiet -variable sdc_log "read_sdc constraints/$level.func.sdc"
puts $sdc_log
if {[regexp {not found} $sdc_log]} {
  error "a constraint in constraints/$level.func.sdc matches nothing"
}
source $platform/setRC.tcl

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------
# Synthesis buffers go, and fanout is limited, so that repair builds
# trees on the wide nets (resets, enables) in place of long chains
remove_buffers
set_max_fanout 16 [current_design]

repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

global_placement -timing_driven -density 0.65

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# {clock port, first chain, chains}
set chain_plan [dict get {
  xdb_port   {clk 0 4}
  xdb_bridge {clk 16 1 pclk 17 1}
} $level]
set chain_file $out/scan_chains.txt
source flow/scan_stitch.tcl
write_db $out/3_1_global.odb

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# A buffer at every port, so that repair can build trees behind the
# ports (scan_en reaches every scan flop)
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Case analysis hides the test nets from repair, so the func mode's
# constants are lifted while design rules are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

# ---------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------
detailed_placement
write_db $out/3_2_detail.odb
