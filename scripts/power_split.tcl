# Standard-cell power of one window, instance by instance, with each cell's
# place in the clock network: the tree from the clock ports to the clock gates
# and free registers (it runs at idle), the gates, the trees below them, the
# registers behind a gate or free of one, hold buffers and the rest of the
# logic. Writes POWER_OUT.tsv: instance, master, class, internal, switching
# and leakage power in W.
source scripts/power_load.tcl

proc master {inst} {
  return [get_property $inst ref_name]
}

# walk the clock network from the ports, through buffers and inverters, into
# the gates and on below them
set class [dict create]
set queue [list]
foreach port {clk axi_clk} {
  lappend queue [list [get_nets -of_objects [get_ports $port]] above]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net where
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $class $name]} {
      continue
    }
    set cell [master $inst]
    set lib_pin [get_property $pin lib_pin_name]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      dict set class $name "tree $where gates"
      set out [get_pins -of_objects $inst -filter "direction==output"]
      lappend queue [list [get_nets -of_objects $out] $where]
    } elseif {[string match ICG* $cell] && $lib_pin eq "CLK"} {
      dict set class $name "clock gate"
      set out [get_pins -of_objects $inst -filter "direction==output"]
      lappend queue [list [get_nets -of_objects $out] below]
    } elseif {[string match fake* $cell]} {
      dict set class $name macro
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
      if {$where eq "above"} {
        dict set class $name "register, free"
      } else {
        dict set class $name "register, gated"
      }
    } else {
      dict set class $name "clock logic"
    }
  }
}

set out [open $::env(POWER_OUT).tsv w]
puts $out "instance\tmaster\tclass\tinternal\tswitching\tleakage"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [master $inst]
  if {[dict exists $class $name]} {
    set kind [dict get $class $name]
  } elseif {[string match fake* $cell]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind "register, unclocked"
  } elseif {[string match hold* $name]} {
    set kind "hold buffer"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} $cell]} {
    continue
  } else {
    set kind logic
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $out "$name\t$cell\t$kind\t$internal\t$switching\t$leakage"
}
close $out
