# 1 times the check tables of the ports that reach an arc between two outputs
# of one cell (below); 0 keeps the model writer's
set port_tables $::env(VIEWS_PORT_TABLES)
source $::env(FLOW_VARS)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# one corner in this session
# With more than one corner loaded, every model would take the slow corner's
# clock-to-output.
switch $corner {
  slow {set libs $::env(SLOW_LIB_FILES)}
  typical {set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  fast {set libs $::env(FAST_LIB_FILES)}
  default {utl::error FLW 940 "unknown corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The SDC is read as after the tree, so that the budgets count from the
# registers, and without its driving cells, which would otherwise be counted
# into every arc of the model.
set ::clock_tree_built 1
source scripts/sdc_vars.tcl
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name binner_$corner -cell_name binner $views/binner_$corner.raw.lib

# Paths through an arc between two outputs of one cell
# The model writer leaves out every path that runs through an arc from one
# output of a cell to another, such as a full adder's CON to SN, which the
# timer follows. With port_tables, each input port whose paths reach such an
# arc has its setup and hold tables timed here instead, point for point on the
# writer's own axes, under the writer's conditions: the port's own clock edge
# at the pin, no uncertainty, and the constraints' derates. An output that such
# an arc reaches has arcs that this does not time, so it stops the run.
set masters [dict create]
set arc_inputs [list]
set arc_outputs [list]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $masters $master]} {
    set pairs [list]
    set prefix "[get_full_name $inst]/"
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] eq "output" && [string first $prefix [get_full_name $to]] == 0} {
          lappend pairs [list [get_property $pin lib_pin_name] [get_property $to lib_pin_name]]
        }
      }
    }
    dict set masters $master [lsort -unique $pairs]
  }
  set pairs [dict get $masters $master]
  if {![llength $pairs]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    foreach pair $pairs {
      if {$name eq [lindex $pair 0]} {
        lappend arc_inputs $pin
      }
      if {$name eq [lindex $pair 1]} {
        lappend arc_outputs $pin
      }
    }
  }
}
set clock_ports [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [list]
set outputs [list]
if {[llength $arc_inputs]} {
  foreach start [get_fanin -to $arc_inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[get_property $start is_port] && $name ni $clock_ports} {
      lappend ports $name
    }
  }
  foreach end [get_fanout -from $arc_outputs -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      lappend outputs [get_full_name $end]
    }
  }
}
set ports [lsort -unique $ports]
set outputs [lsort -unique $outputs]
utl::info FLW 944 "[llength $arc_inputs] cell outputs start an arc to another output of their cell; input ports that reach them: [expr {[llength $ports] ? $ports : "none"}]; output ports that they reach: [expr {[llength $outputs] ? $outputs : "none"}]"
if {[llength $outputs]} {
  if {$port_tables} {
    utl::error FLW 943 "outputs $outputs are reached through an arc between two outputs of one cell, and their model arcs are not timed here"
  }
  utl::warn FLW 948 "the arcs of outputs $outputs keep the model writer's values"
}
if {[llength $ports] && !$port_tables} {
  utl::warn FLW 949 "the setup and hold tables of $ports keep the model writer's values"
}

set raw_lib $views/binner_$corner.raw.lib
set timed_ports [expr {$port_tables ? $ports : [list]}]
if {[llength $timed_ports]} {
  set tables [exec python3 scripts/model_tables.py grid $raw_lib {*}$timed_ports]

  # the port's own clock, from the constraints, then that clock's edge at the pin
  set launch [dict create]
  foreach port $timed_ports {
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
    if {![llength $path]} {
      utl::error FLW 945 "no path from $port"
    }
    dict set launch $port [get_name [get_property [lindex $path 0] startpoint_clock]]
    unset_input_delay -clock [dict get $launch $port] [get_ports $port]
    set_input_delay 0 -clock [dict get $launch $port] [get_ports $port]
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # points by the related pin's transition, then the port's
  set points [dict create]
  foreach line [split $tables "\n"] {
    lassign [split $line "\t"] port related type constraint rows columns
    set capture ""
    foreach clock [all_clocks] {
      if {$related in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        set capture [get_name $clock]
      }
    }
    if {$capture eq "" || ![regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
      utl::error FLW 946 "unhandled model table: $line"
    }
    set rows [split $rows ,]
    set columns [split $columns ,]
    for {set row 0} {$row < [llength $rows]} {incr row} {
      for {set column 0} {$column < [llength $columns]} {incr column} {
        dict lappend points [list $related [lindex $rows $row] [lindex $columns $column]] \
          [list $port $related $type $constraint $row $column $capture $check $clock_edge]
      }
    }
  }
  set values [open $views/binner_$corner.tables.tsv w]
  foreach point [lsort -index 0 [lsort -real -index 2 [lsort -real -index 1 [dict keys $points]]]] {
    lassign $point related clock_slew data_slew
    set_input_transition $clock_slew [get_ports $related]
    set_input_transition $data_slew [get_ports $timed_ports]
    foreach entry [dict get $points $point] {
      lassign $entry port related type constraint row column capture check clock_edge
      set data_edge [expr {$constraint eq "rise_constraint" ? "rise" : "fall"}]
      set to [expr {$clock_edge eq "rising" ? "-rise_to" : "-fall_to"}]
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set path [find_timing_paths -${data_edge}_from [get_ports $port] $to [get_clocks $capture] -path_delay $delay]
      if {![llength $path]} {
        utl::error FLW 947 "no $check path from $port $data_edge to $capture"
      }
      set slack [get_property [lindex $path 0] slack]
      if {$check eq "setup"} {
        set gap [expr {min([get_property [get_clocks [dict get $launch $port]] period], [get_property [get_clocks $capture] period])}]
        set value [expr {$gap - $slack}]
      } else {
        set value [expr {-$slack}]
      }
      puts $values [join [list $port $related $type $constraint $row $column $value] "\t"]
    }
  }
  close $values
  puts [exec python3 scripts/model_tables.py patch $raw_lib $views/binner_$corner.tables.tsv $views/binner_$corner.timed.lib]
  file rename -force $views/binner_$corner.timed.lib $raw_lib
}

set raw [open $views/binner_$corner.raw.lib]
set lib [open $views/binner_$corner.lib w]
puts $lib "/* Generated by make views (flow/views_timing.tcl) at the $corner corner; do not edit. */"
if {[llength $timed_ports]} {
  puts $lib "/* The setup and hold tables of [join $timed_ports {, }] are timed point for point by flow/views_timing.tcl. */"
}
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*/\*.*\*/\s*$} $line]} {
    continue
  }
  puts $lib $line
}
close $raw
close $lib
file delete $views/binner_$corner.raw.lib
