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
  # with PICTURE_CLOCK, only the clock nets, with the tree's buffers and the
  # clock gates highlighted apart
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    select -type Inst -name "clkbuf*" -highlight 0
    select -type Inst -name "sram_clock*" -highlight 0
    select -type Inst -name "*u_icg" -highlight 1
  }
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::fit
  set area [zoom_area]
  # a close view shows cells, not wires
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
  set margin $::env(PICTURE_ZOOM)
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 / double($unit) - $margin}] [expr {$y0 / double($unit) - $margin}] \
               [expr {$x1 / double($unit) + $margin}] [expr {$y1 / double($unit) + $margin}]]
}
gui::show [list draw $picture_file] false
