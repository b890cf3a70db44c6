# pins of the compact part
# Every signal pin keeps the side, layer and size that it has in release 1.0's
# abstract (PIN_ORDER_LEF), and each edge keeps that abstract's order, so that
# the top's routes to the block keep theirs. A pin goes to its place on release
# 1.0's edge scaled to the new one, which keeps the clocks near the middle of
# the south edge rather than at the bank channels, and onto the nearest track
# of its layer at least two tracks after the pin before it. The west and south
# edges scale edge to edge, the east edge release 1.0's band between the bank
# rows to the band between the eastern column's banks (flow/compact_band.tcl).
source [file dirname [info script]]/compact_band.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# release 1.0's pins: name, layer, rectangle, from its abstract
set lef [open $::env(PIN_ORDER_LEF)]
set pin ""
set signal 0
set size {}
set pins [list]
while {[gets $lef line] >= 0} {
  set words [string map {";" ""} $line]
  switch -- [lindex $words 0] {
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN { set pin [lindex $words 1]; set signal 0 }
    USE { set signal [expr {[lindex $words 1] eq "SIGNAL"}] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && $signal} {
        lappend pins [list $pin $layer {*}[lrange $words 1 4]]
      }
      set pin ""
    }
  }
}
close $lef
if {[llength $size] != 2 || [llength $pins] == 0} {
  utl::error FLW 960 "no outline or no signal pins in $::env(PIN_ORDER_LEF)"
}
lassign $size old_width old_height

# each edge's pins in order: west and east by y, south by x
set edges [dict create left {} right {} bottom {}]
foreach entry $pins {
  lassign $entry name layer x0 y0 x1 y1
  if {$x0 <= 0.0} {
    dict lappend edges left [list [expr {($y0 + $y1) / 2.0}] $entry]
  } elseif {$x1 >= $old_width} {
    dict lappend edges right [list [expr {($y0 + $y1) / 2.0}] $entry]
  } elseif {$y0 <= 0.0} {
    dict lappend edges bottom [list [expr {($x0 + $x1) / 2.0}] $entry]
  } else {
    utl::error FLW 961 "$name lies on no west, east or south edge of $::env(PIN_ORDER_LEF)"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# nearest track of a layer across the edge, in um
proc nearest_track {layer coordinate horizontal} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($coordinate * [$block getDbUnitsPerMicron])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# release 1.0's spans: its edges, and its band 1 um clear of the bank rows
set old_spans [dict create left [list 0.0 $old_height] right {35.704 69.608} bottom [list 0.0 $old_width]]
proc track_pitch {layer edge} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "bottom" ? [$grid getGridX] : [$grid getGridY]}]
  return [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

set spans [dict create left [list 0.0 [um [$die dy]]] right [east_band] bottom [list 0.0 [um [$die dx]]]]
set width [um [$die dx]]
set placed [dict create]
set count 0
foreach edge {left right bottom} {
  set entries [lsort -real -index 0 [dict get $edges $edge]]
  lassign [dict get $spans $edge] low high
  lassign [dict get $old_spans $edge] old_low old_high
  set scale [expr {($high - $low) / ($old_high - $old_low)}]
  set previous ""
  set index 0
  foreach item $entries {
    lassign [lindex $item 1] name layer x0 y0 x1 y1
    set along [expr {$low + ([lindex $item 0] - $old_low) * $scale}]
    if {$previous ne ""} {
      set along [expr {max($along, $previous + 2 * [track_pitch $layer $edge])}]
    }
    set pin_width [expr {$x1 - $x0}]
    set pin_height [expr {$y1 - $y0}]
    switch $edge {
      left {
        set y [nearest_track $layer $along 1]
        set x [expr {$pin_width / 2.0}]
        set position $y
      }
      right {
        set y [nearest_track $layer $along 1]
        set x [expr {$width - $pin_width / 2.0}]
        set position $y
      }
      bottom {
        set x [nearest_track $layer $along 0]
        set y [expr {$pin_height / 2.0}]
        set position $x
      }
    }
    if {$previous ne "" && $position <= $previous || $position > $high} {
      utl::error FLW 962 "$name would not follow the pin before it within the $edge edge's span"
    }
    set previous $position
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
    dict set placed $name 1
    incr index
    incr count
  }
  utl::info FLW 963 [format "%d pins on the %s edge within %.3f to %.3f um, scaled by %.3f" \
    [llength $entries] $edge $low $high $scale]
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 964 "[$bterm getName] is not a pin of $::env(PIN_ORDER_LEF)"
  }
}
if {$count != [dict size $placed]} {
  utl::error FLW 965 "$::env(PIN_ORDER_LEF) names a pin twice"
}
utl::info FLW 966 "$count ports in the order of $::env(PIN_ORDER_LEF)"
