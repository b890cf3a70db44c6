# macro placement of the compact part
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

set tables [list]
set banks [list]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x28 { lappend tables $inst }
    fakeregfile_128x64 { lappend banks $inst }
  }
}
if {[llength $tables] != 2 || [llength $banks] != 8} {
  utl::error FLW 930 "expected 2 table SRAMs and 8 tail banks, found [llength $tables] and [llength $banks]"
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set tables [lsort -command by_name $tables]
set banks [lsort -command by_name $banks]

proc place_sram {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# pin access, as for release 1.0: x at 0.135 um modulo 0.144 um, y a multiple
# of 0.048 um (specification, section Macros)
proc track_x {x} {
  return [expr {floor(($x - 0.135) / 0.144 + 1e-6) * 0.144 + 0.135}]
}
proc track_y {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

# warp tables, as release 1.0's by fractions of the die: east edges at 30% of
# its width, the X table centred at 70% of its height and the Y table at 25%
set table_east [expr {0.30 * $die_width}]
foreach inst $tables center {0.70 0.25} {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_sram $inst [track_x [expr {$table_east - $width}]] \
    [track_y [expr {$center * $die_height - $height / 2.0}]]
}

# tail banks
# Three columns from the east core edge: banks 6 and 7 against the south and
# north edges of the eastern column, banks 3 to 5 and 0 to 2 from south to
# north in the middle and western columns, the middle bank of each halfway
# between the others. Moving a bank onto the pin tracks takes it west by less
# than 0.144 um, so the channels only grow.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set south_y [expr {ceil($core_y1 / 0.048 - 1e-6) * 0.048}]
set north_y [expr {floor(($core_y2 - $bank_height) / 0.048 + 1e-6) * 0.048}]
set middle_y [track_y [expr {($south_y + $north_y) / 2.0}]]

set east_x [track_x [expr {$core_x2 - $bank_width}]]
set middle_x [track_x [expr {$east_x - $::env(EAST_CHANNEL) - $bank_width}]]
set west_x [track_x [expr {$middle_x - $::env(BANK_CHANNEL) - $bank_width}]]
foreach index {0 1 2} y [list $south_y $middle_y $north_y] {
  place_sram [lindex $banks $index] $west_x $y
  place_sram [lindex $banks [expr {$index + 3}]] $middle_x $y
}
place_sram [lindex $banks 6] $east_x $south_y
place_sram [lindex $banks 7] $east_x $north_y

foreach inst [concat $tables $banks] {
  set box [$inst getBBox]
  utl::info FLW 931 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
