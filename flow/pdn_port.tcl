# ---------------------------------------------------------------
# pdn_port.tcl  Partition power grid
# ---------------------------------------------------------------
set out build/xdb_port
read_db $out/2_floorplan.odb
source flow/platform.tcl

# ---------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------
# Supply pins are the M5 straps, where the top's M6 and M7 land.
#
# Pitch from the drop budget of 1.2% (8.4 mV). The first grid, with M3
# and M4 at 10.8 um, dropped 2.98% in the signed-off run of the rebuilt
# partition: 17 to 21 mV in the 10 um strip north of the SRAMs, which no
# M4 strap reached, and up to 9 mV elsewhere, most of it along the M1
# and M2 rails between M3 straps. A rail fed from both ends drops with
# the square of the distance between feeds, so M3 at 5.4 um cuts that
# share to a quarter; M4 at 5.4 um with a 2.7 um offset puts two strap
# pairs in each strip between an SRAM's halo and the core edge. The cost
# is about 7% of the M3 and M4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------
# The SRAM supplies are M4 bars across the macro. The core's M5 straps
# run on over each macro and land on every bar. Stripes of the macro grid
# itself would cut the core straps at the halo and leave the SRAMs as
# islands, so this grid only adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
# Every supply pin on a supply net, and each net in one piece
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
