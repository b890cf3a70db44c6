source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set input_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
set output_odb $::env(RESULTS_DIR)/5_route.odb
set spef $::env(OBJECTS_DIR)/5_4_eco.spef

# margins, in ps
# Register to register, hold at the fast corner reads within 0.5 ps of
# sign-off. Paths from ports can differ by a few ps either way, because the
# flow picks the reference register of the port budgets for both corners at
# once and sign-off for each corner alone.
# An implementation that carries a hold margin to sign-off raises the hold
# margin here to that plus the port paths' few ps (ECO_HOLD_MARGIN).
set setup_margin 5
set hold_margin 5
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# ASAP7 has one set of extraction rules, so one extraction serves both corners.
# It is read into each corner by itself, because one read for all corners left
# hold at the fast corner off sign-off's.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  return [dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc report_figures {when figures} {
  dict with figures {
    utl::info FLW 960 [format "%s: setup %+.2f ps at slow, hold %+.2f ps at fast, %d slew, %d capacitance, %d fanout violations" \
      $when $setup $hold $slew $capacitance $fanout]
  }
}

extract $spef
set before [timing_figures]
report_figures "before the eco" $before
report_checks -path_delay max -corner slow -slack_max $setup_margin -group_path_count 20 -format end
report_checks -path_delay min -corner fast -slack_max $hold_margin -group_path_count 20 -format end

set repair_setup [expr {[dict get $before setup] < $setup_margin}]
set repair_hold [expr {[dict get $before hold] < $hold_margin}]
set repair_limits [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]

# pass through
if {!$repair_setup && !$repair_hold && !$repair_limits} {
  file copy -force $input_odb $output_odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
  utl::info FLW 961 [format "nothing violates the margins (setup %d ps, hold %d ps), so 5_route.odb is 5_3_fillcell.odb unchanged" \
    $setup_margin $hold_margin]
  exit
}

# cells and nets before the edits
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# hold repair options
# The tools' hook gives the options that keep the hold repair to the ends
# below the margin.
set hold_options [list]
if {[env_var_exists_and_non_empty ECO_HOLD_TCL]} {
  source $::env(ECO_HOLD_TCL)
}

# repair
# The stages' own scripts bar these cells, and load_design does not.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
if {$repair_limits} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$repair_hold} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
}

# legalize new and resized cells only
# Cells that kept their master go back to where they stood and are locked, so
# that detailed placement moves only the cells that the repair made or resized.
set statuses [dict create]
set added 0
set resized 0
set moved 0
set barred [list]
proc is_barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    incr resized
  } else {
    lassign [dict get $cells $name] master location orient
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne $location} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr moved
    }
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    continue
  }
  if {[is_barred $master]} {
    lappend barred "$name ($master)"
  }
}
if {[llength $barred] > 0} {
  utl::error FLW 967 "the repair used barred cells: [llength $barred], such as [lrange $barred 0 4]"
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# wires of the nets whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
utl::info FLW 962 [format "%d cells added, %d resized, %d moved back, %d nets to route again" \
  $added $resized $moved [dict size $touched]]

global_route -end_incremental

# detailed route
# A routed block can stop with DRT-1231 (a pin without access point) on a net
# that was not touched. The wires of the nets on the pins that it names are
# destroyed too, and the route is run once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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
    destroy_wire $net
  }
  detailed_route {*}$route_args
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
source $flow_dir/eco_check.tcl

# timing on the new wires
extract $spef
set after [timing_figures]
report_figures "before the eco" $before
report_figures "after the eco" $after
dict with after {
  if {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0} {
    utl::warn FLW 964 "timing still fails after the eco"
  }
}

write_db $output_odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
