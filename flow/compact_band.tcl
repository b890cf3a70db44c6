# the east edge's band for the list and free-chunk pins: between the banks of
# the eastern column, 1 um clear of them, in um
proc east_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  set bottom [$die yMin]
  set top [$die yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] != "fakeregfile_128x64" || [$box xMax] != $east} {
      continue
    }
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set margin [expr {round(1.0 * $dbu)}]
  return [list [expr {double($bottom + $margin) / $dbu}] [expr {double($top - $margin) / $dbu}]]
}
