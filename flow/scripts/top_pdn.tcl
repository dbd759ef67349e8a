# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# M9 vertical and M8 horizontal over the whole die carry power only; the M9 straps are the block's pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# the band's straps are sparse to leave its M5 and M6 tracks for the key broadcast and the responses,
# and over the lookup core, where the power density is highest, a second set of M5 straps halves the pitch
set band_pitch 10.8
set lookup_core [lindex [[$block findRegion lookup_core] getBoundaries] 0]
set dense_left [expr {[ord::dbu_to_microns [$lookup_core xMin]] - $core_left}]
set dense_count [expr {int([ord::dbu_to_microns [$lookup_core getDX]] / $band_pitch)}]
set dense_offset [expr {floor($dense_left / $band_pitch) * $band_pitch + 0.3 + $band_pitch / 2}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $band_pitch -offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $band_pitch -offset $dense_offset -number_of_straps $dense_count
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset 0.513

# M7 over the whole die, reaching the partitions' M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch $band_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# cut pitches widen the default via arrays, which break V6 spacing between M6 and M7 and the wire
# rules between M8 and M9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins reached from the M7 straps above
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [lsort -unique $partitions] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
