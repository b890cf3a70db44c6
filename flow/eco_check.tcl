# routed result of the eco
set block [ord::get_db_block]
set faults [list]

check_placement

drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
  lappend faults "the DRC check left no markers"
} elseif {[$markers getMarkerCount] > 0} {
  lappend faults "[$markers getMarkerCount] DRC violations"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
if {![string is integer -strict $antennas] || $antennas > 0} {
  lappend faults "antenna check gave '$antennas'"
}

if {![design_is_routed -verbose]} {
  lappend faults "open nets"
}

if {[llength $faults] > 0} {
  utl::error FLW 965 "eco routing check: [join $faults {, }]"
}
utl::info FLW 966 "eco routing check: no DRC or antenna violation, no open net"
