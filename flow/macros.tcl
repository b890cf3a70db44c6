# macro placement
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

# pin access
# The SRAM pins sit on the west edge on M4, a few tens of nanometres from the
# supply stripes of the macro, and the router reaches them without spacing
# faults only from M3 and M5 tracks that cross the pins well inside. Banks at
# x = 0.130 to 0.140 um modulo 0.144 um routed clean, and those at 0.141 um
# and beyond left hundreds of faults each, so every SRAM is put at 0.135 um
# modulo 0.144 um. The M4 tracks meet the pins for y a multiple of 0.048 um.
proc track_x {x} {
  return [expr {floor(($x - 0.135) / 0.144 + 1e-6) * 0.144 + 0.135}]
}
proc track_y {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

# warp tables
set table_east [expr {0.30 * $die_width}]
foreach inst $tables center {0.70 0.25} {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  place_sram $inst [track_x [expr {$table_east - $width}]] \
    [track_y [expr {$center * $die_height - $height / 2.0}]]
}

# tail banks
# Moving a bank onto the pin tracks takes it west by less than 0.144 um, so the
# channels only grow.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set south_y [expr {ceil($core_y1 / 0.048 - 1e-6) * 0.048}]
set north_y [expr {floor(($core_y2 - $bank_height) / 0.048 + 1e-6) * 0.048}]
set x [expr {$core_x2 - $bank_width}]
for {set column 3} {$column >= 0} {incr column -1} {
  set x [track_x $x]
  place_sram [lindex $banks $column] $x $south_y
  place_sram [lindex $banks [expr {$column + 4}]] $x $north_y
  set x [expr {$x - $channel - $bank_width}]
}

foreach inst [concat $tables $banks] {
  set box [$inst getBBox]
  utl::info FLW 931 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
