add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Release 1.0's grid (flow/pdn.tcl), with the straps of M7 to M9 centred on
# the square core, so that each rail's last strap ends as far from its edge as
# the other rail's first: release 1.0's offsets would leave the east and north
# core edges 9.7 um from the last VSS strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
proc centred {side width spacing pitch} {
  set pair [expr {$width + $spacing}]
  set gaps [expr {floor(($side - $pair - $width) / $pitch)}]
  return [format %.3f [expr {($side - $gaps * $pitch - $pair) / 2.0}]]
}
set offset_m7 [centred $core_side 0.544 0.544 10.8]
set offset_m9 [centred $core_side 1.6 1.6 10.8]
utl::info FLW 925 "M7 straps from $offset_m7 um, M8 and M9 from $offset_m9 um into the core"

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $offset_m7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $offset_m9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $offset_m9

# via cut pitches
# The default via arrays from M6 up break the cut spacing of the deck, so the
# cuts are spread out: 0.078 um on V6 and V7, 0.114 um on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams
# Their supplies are horizontal M4 stripes, joined here by M5 straps that the
# core M6 straps then pick up.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.24 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

