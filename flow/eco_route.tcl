source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_patch.odb 5_1_grt.sdc

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# detailed route of the touched nets
# As in the timing stage, a net on a pin without access point loses its wires
# and the route runs once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_patch_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $pin] getNet]}]
    utl::warn FLW 963 "no access to $pin, so [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}

global_connect
source $flow_dir/eco_check.tcl

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
