# die sized from the netlist as it will be after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx[0-9]+_} [$master getName]]} {
    set master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(DIE_MARGIN)
set aspect $::env(DIE_ASPECT_RATIO)

# core height h solves (aspect * (h + 2m) - 2m) * h = area, rounded to a pair of rows
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set pair [expr {2.0 * $row_height}]
set core_height [expr {round($core_height / $pair) * $pair}]

set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height * 1000.0) / 1000.0}]
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 902 [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
