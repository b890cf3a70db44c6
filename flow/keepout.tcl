# monitor keep-out
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

lassign $::env(KEEPOUT_CENTER) center_x center_y
set half [expr {round($::env(KEEPOUT_SIZE) * $dbu / 2.0)}]
set mid_x [expr {[$die xMin] + round($center_x * [$die dx])}]
set mid_y [expr {[$die yMin] + round($center_y * [$die dy])}]
set x1 [expr {$mid_x - $half}]
set y1 [expr {$mid_y - $half}]
set x2 [expr {$mid_x + $half}]
set y2 [expr {$mid_y + $half}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# cut the rows
# Rows are kept 0.1 um clear of the box so that their rails, drawn on the row
# edges, stay outside it too.
set clear [expr {round(0.1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 - $clear || [$box yMin] >= $y2 + $clear} {
    continue
  }
  if {[$box xMax] <= $x1 - $clear || [$box xMin] >= $x2 + $clear} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set name [$row getName]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row

  set left_sites [expr {($x1 - $clear - $origin_x) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction \
      $left_sites $pitch
  }
  set right_start [expr {($x2 + $clear - $origin_x + $pitch - 1) / $pitch}]
  if {$right_start < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_start * $pitch}] \
      $origin_y $orient $direction [expr {$sites - $right_start}] $pitch
  }
}

utl::info FLW 920 [format "keep-out %.3f %.3f %.3f %.3f" \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
