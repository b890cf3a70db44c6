# utilization of the frozen outline, with the netlist as it will be after the scan swap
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

lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

utl::info FLW 901 [format "cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 902 [format "die %s um, core %.3f x %.3f um, utilization %.2f%% (sized at 54%%)" \
  $::env(DIE_AREA) $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
