source $::env(FLOW_VARS)

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set part [file join $::env(CHECK_DIR) layout.tsv.part]
set out [open $part w]
puts $out [join [list dbu $dbu] "\t"]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]

# keep-out as the floorplan places it
lassign $::env(KEEPOUT_CENTER) center_x center_y
set half [expr {round($::env(KEEPOUT_SIZE) * $dbu / 2.0)}]
set mid_x [expr {[$die xMin] + round($center_x * [$die dx])}]
set mid_y [expr {[$die yMin] + round($center_y * [$die dy])}]
puts $out [join [list keepout [expr {$mid_x - $half}] [expr {$mid_y - $half}] \
  [expr {$mid_x + $half}] [expr {$mid_y + $half}]] "\t"]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out [join [list obstruction [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}

# pins
foreach bterm [$block getBTerms] {
  set kind [expr {[[$bterm getNet] isSpecial] ? "supply" : "signal"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [join [list pin $kind [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}
close $out
file rename -force $part [file join $::env(CHECK_DIR) layout.tsv]
