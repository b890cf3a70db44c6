# utilization of the compact part's frozen outline: the netlist as it will be
# after the scan swap, the spare groups that detailed placement will add, and
# the macros, against the 62% that sized the square
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx[0-9]+_} [$master getName]]} {
    set master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# one spare group as flow/spare_cells.tcl builds it
set group_area 0.0
foreach {name count} {
  DFFHQNx1_ASAP7_75t_R 3 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1
} {
  set group_area [expr {$group_area + $count * [master_area [$db findMaster $name]]}]
}
set spare_area [expr {$::env(SPARE_GROUPS_BUILT) * $group_area}]

lassign $::env(DIE_AREA) die_x1 die_y1 die_x2 die_y2
lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set total [expr {$cell_area + $spare_area + $macro_area}]

utl::info FLW 901 [format "cells with scan %.1f um2, %d spare groups of %.3f um2, macros %.1f um2" \
  $cell_area $::env(SPARE_GROUPS_BUILT) $group_area $macro_area]
utl::info FLW 902 [format "die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um, utilization %.2f%% (sized at 62%%)" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
  [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}] $core_width $core_height \
  [expr {100.0 * $total / ($core_width * $core_height)}]]
