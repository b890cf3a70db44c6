# the flow's settings would replace the inputs of this run, so these are read first
set def_file $::env(PICTURE_DEF)
set picture_file $::env(PICTURE_FILE)
source $::env(FLOW_VARS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

# the display controls work only under the viewer, which is started without a window
proc draw {picture_file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""} {
    draw_clock_tree $picture_file
    return
  }
  if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    draw_change $picture_file
    return
  }
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::fit
  set area [zoom_area]
  # a close view shows cells without their wiring
  if {$area ne ""} {
    gui::set_display_controls "Nets/*" visible false
  }
  if {$area eq ""} {
    save_image -width 2400 $picture_file
  } else {
    save_image -area $area -width 2400 $picture_file
  }
}

# with PICTURE_ZOOM (a margin in um), the picture covers only the highlighted
# instances and that margin around them
proc zoom_area {} {
  if {![info exists ::env(PICTURE_ZOOM)] || $::env(PICTURE_ZOOM) eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      if {[string match $pattern $name]} {
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
          set box $corners
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                        [expr {min([lindex $box 1], [lindex $corners 1])}] \
                        [expr {max([lindex $box 2], [lindex $corners 2])}] \
                        [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
        break
      }
    }
  }
  if {$box eq ""} {
    error "PICTURE_ZOOM: no instance matches PICTURE_HIGHLIGHT"
  }
  if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set nets_file [open $::env(PICTURE_NETS)]
    foreach name [split [string trim [read $nets_file]] "\n"] {
      foreach iterm [[$block findNet $name] getITerms] {
        set bbox [[$iterm getInst] getBBox]
        set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
      }
    }
    close $nets_file
  }
  set margin $::env(PICTURE_ZOOM)
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 / double($unit) - $margin}] [expr {$y0 / double($unit) - $margin}] \
               [expr {$x1 / double($unit) + $margin}] [expr {$y1 / double($unit) + $margin}]]
}

# with PICTURE_NETS, the used spares of a metal-only change (PICTURE_HIGHLIGHT,
# named spare_<region>_<group>_<function>) and its rerouted nets in strong
# colours over the base wiring in grey, with each spare group labelled
proc draw_change {picture_file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # dimmed base
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#50505040"
    }
  }
  # implants and wells would fill every row in their own colours, and the
  # outlines of the cells would drown the one-pixel wires of the change
  gui::set_display_controls "Layers/Implant/*" visible false
  gui::set_display_controls "Layers/Other/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # used spares by group
  set groups [dict create]
  foreach name $::env(PICTURE_HIGHLIGHT) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "PICTURE_HIGHLIGHT: no instance $name"
    }
    if {![regexp {^spare_(.+)_([0-9]+)_[a-z0-9]+(_[0-9]+)?$} $name -> region group]} {
      error "PICTURE_HIGHLIGHT: $name is not named as a spare cell"
    }
    gui::highlight_inst $name 0
    dict lappend groups "$region $group" $inst
  }

  set nets_file [open $::env(PICTURE_NETS)]
  set nets [split [string trim [read $nets_file]] "\n"]
  close $nets_file
  foreach name $nets {
    gui::highlight_net $name 1
  }

  # a spare is a few pixels at the documents' width, so a square marks it, and
  # each group is labelled above its used spares
  dict for {label insts} $groups {
    set box {}
    foreach inst $insts {
      set bbox [$inst getBBox]
      gui::add_label [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $unit}] \
        [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $unit}] "\u25a0" center green 14
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
      }
    }
    lassign $box x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2.0 / $unit}] [expr {$y1 / double($unit) + 0.4}] \
      "spare group $label ([llength $insts] used)" "bottom center" white 20
  }

  set area [zoom_area]
  if {$area eq ""} {
    error "PICTURE_NETS: no PICTURE_ZOOM for the view of the change"
  }
  lassign $area x0 y0 x1 y1

  # legend
  set margin [expr {0.05 * ($x1 - $x0)}]
  set y [expr {$y0 - $margin}]
  gui::add_label $x0 $y "\u25a0 [llength $::env(PICTURE_HIGHLIGHT)] used spares in [dict size $groups] groups" \
    "left center" green 20
  gui::add_label [expr {($x0 + $x1) / 2.0}] $y "\u2501 [llength $nets] rerouted nets" "left center" yellow 20

  # saved at twice the documents' width, as the highlights are one pixel wide
  save_image -area [list $x0 [expr {$y0 - 2 * $margin}] $x1 $y1] -width 1280 $picture_file
}

# with PICTURE_CLOCK, the clock tree in three classes, traced from the clock
# ports: the tree above the clock gates, the gates, and the gated trees below
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# one signal input and one output, so a buffer or an inverter of the tree
proc is_buffer {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc trace_clock_tree {block} {
  set tree [dict create]
  foreach key {ports above_nets above_buffers gates below_nets below_buffers free_sinks gated_sinks} {
    dict set tree $key {}
  }

  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      dict lappend tree ports [$bterm getName]
      lappend queue [list $net above]
    }
  }
  if {[llength $queue] == 0} {
    error "PICTURE_CLOCK: no clock port in [$block getName]"
  }

  # a gate ends the tree above it and starts a gated tree at its output
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net side
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend tree ${side}_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICGx* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend tree gates [$inst getName]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next below]
        }
      } elseif {[is_buffer $master]} {
        dict lappend tree ${side}_buffers [$inst getName]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next $side]
        }
      } elseif {$side eq "above"} {
        dict lappend tree free_sinks [$inst getName]
      } else {
        dict lappend tree gated_sinks [$inst getName]
      }
    }
  }
  return $tree
}

proc draw_clock_tree {picture_file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set tree [trace_clock_tree $block]
  puts "clock picture: ports [dict get $tree ports]"
  foreach key {above_nets above_buffers free_sinks gates below_nets below_buffers gated_sinks} {
    puts [format "clock picture: %-14s %6d" $key [llength [dict get $tree $key]]]
  }

  # dimmed layout
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color "#50505040"
    }
  }
  # fillers, taps and endcaps are left out, as their outlines would grey the
  # whole core at this scale
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false
  gui::set_display_controls "Instances/Physical/Endcap" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # highlight groups 8, 2 and 3 are orange, cyan and magenta, drawn in that order
  foreach name [dict get $tree below_nets] {
    gui::highlight_net $name 8
  }
  foreach name [dict get $tree below_buffers] {
    gui::highlight_inst $name 8
  }
  # the tree above the gates is sparse, so its nets are also put in group 15
  # (turquoise) and drawn twice, to be as strong as the dense trees below
  foreach name [dict get $tree above_nets] {
    gui::highlight_net $name 2
    gui::highlight_net $name 15
  }
  foreach name [dict get $tree above_buffers] {
    gui::highlight_inst $name 2
  }

  # a gate is a few pixels at the documents' width, so a square marks it. The
  # squares shrink as the gates grow in number, to leave the gated trees visible
  set gates [llength [dict get $tree gates]]
  set size [expr {max(4, min(9, round(9 * sqrt(600.0 / max($gates, 1)))))}]
  foreach name [dict get $tree gates] {
    gui::highlight_inst $name 3
    set box [[$block findInst $name] getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] "\u25a0" center magenta $size
  }

  # legend
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($unit)}]
  set y0 [expr {[$die yMin] / double($unit)}]
  set x1 [expr {[$die xMax] / double($unit)}]
  set y1 [expr {[$die yMax] / double($unit)}]
  set margin [expr {0.04 * ($x1 - $x0)}]
  set step [expr {($x1 - $x0) / 3.0}]
  set y [expr {$y0 - 1.6 * $margin}]
  gui::add_label $x0 $y "\u2501 tree above the gates" "left center" cyan 16
  gui::add_label [expr {$x0 + $step}] $y "\u25a0 clock gates" "left center" magenta 16
  gui::add_label [expr {$x0 + 2 * $step}] $y "\u2501 gated trees" "left center" orange 16

  # the highlights are outlined one pixel wide, which fades when a wider picture
  # is scaled down to 640 pixels
  save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - 2.4 * $margin}] \
                         [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width 1280 $picture_file

  set caption [open "[file rootname $picture_file].txt" w]
  puts $caption "The clock tree from [join [dict get $tree ports] { and }] above the clock gates\
    is drawn in cyan, the $gates clock gates as magenta squares and the gated trees below them\
    in orange, over the cells, macros and signal routing in grey."
  close $caption
}

gui::show [list draw $picture_file] false
