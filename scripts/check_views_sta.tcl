set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)

# boundary conditions: data input slew, clock slew (ps) and output load (fF)
# The first set is what the neighbours' BUFx4 and the top's BUFx8 leaf give at
# the slow corner with the 2.4 fF port load. The second lies between the table
# points of the models.
set boundaries {
  port 16 30 2.4
  edges 50 50 8.0
}

# design
if {$side eq "block"} {
  source $::env(FLOW_VARS)
  switch $corner {
    slow {set libs $::env(SLOW_LIB_FILES)}
    typical {set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
    fast {set libs $::env(FAST_LIB_FILES)}
    default {error "unknown corner $corner"}
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIB)
  set cell [get_lib_cells */binner]
  if {[llength $cell] != 1} {
    error "$::env(CHECK_LIB) holds no single cell binner"
  }

  # a top that holds the model alone, port for port
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    set bits 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set bits [expr {$bit + 1}]
    }
    if {[dict exists $widths $name]} {
      set bits [expr {max($bits, [dict get $widths $name])}]
    }
    dict set widths $name $bits
    dict set directions $name [get_property $pin direction]
  }
  set top [file join $::env(CHECK_DIR) $corner.model.v]
  set verilog [open $top w]
  puts $verilog "module binner_model ([join [dict keys $widths] {, }]);"
  dict for {name bits} $widths {
    set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
  }
  puts $verilog "  binner u_binner ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $top
  link_design binner_model
}

# constraints
# Clocks, derates and case analysis come from the mode's resolved SDC. The port
# delays there count from registers inside the block, so every port is timed
# from its own clock's edge at the pin instead, and the uncertainty is left
# out, so that the figures are the arcs themselves.
set periods [dict create]
set derates [list]
set port_clocks [dict create]
set sdc [open $::env(CHECK_SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  regexp {^(\S+)} $line -> command
  switch $command {
    create_clock {
      if {![regexp -- {-name (\S+) -period (\S+)} $line -> name period]} {
        error "unparsed clock: $line"
      }
      dict set periods $name $period
      eval $line
    }
    set_propagated_clock - set_case_analysis {
      eval $line
    }
    set_timing_derate {
      if {$side eq "model" && [string match *get_lib_cells* $line]} {
        continue
      }
      lappend derates $line
      eval $line
    }
    set_input_delay - set_output_delay {
      if {![regexp -- {-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        error "unparsed port delay: $line"
      }
      dict set port_clocks $port $clock
    }
    current_design - set_clock_uncertainty - set_driving_cell - set_load {}
    default {
      error "unexpected constraint: $line"
    }
  }
}
close $sdc

set clocks [lsort [dict keys $periods]]
set clock_ports [list]
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend clock_ports [get_full_name $source]
  }
}
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# worst slack of the paths that a report lists; empty when there are none
proc worst_slack {arguments} {
  with_output_to_variable text {report_checks {*}$arguments -format end -digits 4}
  if {[string match "*No paths found*" $text]} {
    return [list]
  }
  set found [list]
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> required actual slack]} {
      lappend found [list $slack $actual]
    }
  }
  if {![llength $found]} {
    error "unparsed report of $arguments: $text"
  }
  return [lindex [lsort -real -index 0 $found] 0]
}

# clock latency at the registers, or as the model states it at its clock pins
proc clock_latency {clock} {
  global side
  set options [expr {$side eq "model" ? "-include_internal_latency" : ""}]
  with_output_to_variable text {report_clock_latency -clock $clock -digits 4 {*}$options}
  set found [dict create]
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set found $edge [list $early $late]
      set edge ""
    }
  }
  if {[dict size $found] != 2} {
    error "unparsed clock latency of $clock: $text"
  }
  return $found
}

set table [file join $::env(CHECK_DIR) $corner.$side.tsv]
set out [open $table.part w]
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc set_boundary {data_slew clock_slew load} {
  global clock_ports
  set_input_transition $data_slew [all_inputs -no_clocks]
  set_input_transition $clock_slew [get_ports $clock_ports]
  set_load $load [all_outputs]
}

foreach {boundary data_slew clock_slew load} $boundaries {
  set_boundary $data_slew $clock_slew $load

  # input setup and hold, by capture clock
  foreach port $inputs {
    if {![dict exists $port_clocks $port]} {
      continue
    }
    set launch [dict get $periods [dict get $port_clocks $port]]
    foreach clock $clocks {
      set gap [expr {min($launch, [dict get $periods $clock])}]
      foreach edge {rise fall} {
        set found [worst_slack [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]]
        if {[llength $found]} {
          puts $out [join [list $boundary setup $port $clock $edge [expr {$gap - [lindex $found 0]}]] "\t"]
        }
        set found [worst_slack [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]]
        if {[llength $found]} {
          puts $out [join [list $boundary hold $port $clock $edge [expr {-[lindex $found 0]}]] "\t"]
        }
      }
    }
  }

  # clock to output, late and early
  foreach port $outputs {
    if {![dict exists $port_clocks $port]} {
      continue
    }
    set clock [dict get $port_clocks $port]
    foreach edge {rise fall} {
      foreach {path kind} {max output_late min output_early} {
        set found [worst_slack [list -${edge}_to [get_ports $port] -path_delay $path]]
        if {[llength $found]} {
          puts $out [join [list $boundary $kind $port $clock $edge [lindex $found 1]] "\t"]
        }
      }
    }
  }
}

# clock insertion delay
# The model states it without derates, as the tree builder of a top balances
# it, so the block is timed without them here too.
foreach line $derates {
  eval [regsub -- {(-early|-late) [0-9.]+} $line {\1 1.0}]
}
foreach {boundary data_slew clock_slew load} $boundaries {
  set_boundary $data_slew $clock_slew $load
  foreach clock $clocks {
    dict for {edge times} [clock_latency $clock] {
      lassign $times early late
      puts $out [join [list $boundary latency_early $clock $clock $edge $early] "\t"]
      puts $out [join [list $boundary latency_late $clock $clock $edge $late] "\t"]
    }
  }
}
close $out
file rename -force $table.part $table
