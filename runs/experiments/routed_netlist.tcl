# ---------------------------------------------------------------
# routed_netlist.tcl  Netlist of a routed database for the flat sessions
# ---------------------------------------------------------------
# Writes the Verilog of a routed database without its tap cells, which
# have no timing view, so that the flat sessions of make budgets can
# time a routed top before its ECO, together with the SPEF that
# routed_taps.tcl writes:
#   EST_DB=build/xdb_bridge/5_route.odb EST_V=route.v \
#     openroad -no_init -exit runs/experiments/routed_netlist.tcl
#   make budget-flat_func_FF BUDGETS=est BRIDGE_NETLIST=route.v BRIDGE_SPEF=taps/probe.spef
# The partition sessions and the partition's netlist and SPEF are those
# of a sign-off run (PORT_NETLIST, PORT_SPEF).
read_db $::env(EST_DB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical $master 1
  }
}
puts "NETLIST leaves out [join [dict keys $physical] {, }]"
write_verilog -remove_cells [dict keys $physical] $::env(EST_V)
