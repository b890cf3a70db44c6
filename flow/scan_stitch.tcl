# scan chains by location
# Stitched once the cells have their global places and the pins are fixed, so
# each chain starts and ends near its ports and the placer's buffer removal no
# longer touches the scan enable tree. Chain 0 takes the axi_clk flops and
# chains 1 to 7 share the clk flops, so no chain needs a lockup latch.
set block [ord::get_db_block]

# clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -regexp [$master getName] {
      {^(BUF|HB|INV|CKINV)} { set input A }
      {^ICG} { set input CLK }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
}

set flops(axi_clk) [list]
set flops(clk) [list]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock ""
  if {$clock_net != "NULL"} {
    set clock [clock_port $clock_net]
  }
  if {![info exists flops($clock)]} {
    utl::error FLW 940 "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# serpentine through bands of eight rows, upwards or downwards
proc serpentine {points upwards} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set band [expr {8 * [[$row getSite] getHeight]}]
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {[lindex $point 1] / $band}] $point
  }
  set order [list]
  set keys [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set keys [lreverse $keys]
  }
  set eastwards 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastwards} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# up the west half of a region and down the east half
proc chain_order {points} {
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [serpentine [lrange $points 0 [expr {$half - 1}]] 1]
  set east [serpentine [lrange $points $half end] 0]
  set order [list]
  foreach point [concat $west $east] {
    lappend order [lindex $point 2]
  }
  return $order
}

# clk flops in seven strips, west to east, matched to the scan_in pins in the same order
set strips 7
set ports [list]
for {set chain 1} {$chain <= $strips} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $chain]
}
set clk_flops [lsort -integer -index 0 $flops(clk)]
set count [llength $clk_flops]
set strip 0
foreach port [lsort -integer -index 0 $ports] {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  set chains([lindex $port 1]) [chain_order [lrange $clk_flops $first $last]]
  incr strip
}
set chains(0) [chain_order $flops(axi_clk)]

# stitch
# SDFH has only QN, so the shifted data is inverted at every stage.
foreach chain [lsort -integer [array names chains]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  # the last flop also feeds its own logic, so the port gets a buffer of its own
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
  $buffer setLocation {*}[[lindex $chains($chain) end] getLocation]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  utl::info FLW 941 "scan chain $chain: [llength $chains($chain)] flops"
}

# scan enable tree
proc buffer_loads {net loads master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

set db [ord::get_db]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set mid_master [$db findMaster BUFx8_ASAP7_75t_L]
set enable [[[lindex $chains(0) 0] findITerm SE] getNet]
set enables [list]
foreach chain [lsort -integer [array names chains]] {
  foreach inst $chains($chain) {
    lappend enables [$inst findITerm SE]
  }
}

set leaves [list]
for {set i 0} {$i < [llength $enables]} {incr i 32} {
  set buffer [buffer_loads $enable [lrange $enables $i [expr {$i + 31}]] $leaf_master \
    scan_enable_leaf_[llength $leaves]]
  lappend leaves [$buffer findITerm A]
}
set mids 0
for {set i 0} {$i < [llength $leaves]} {incr i 16} {
  buffer_loads $enable [lrange $leaves $i [expr {$i + 15}]] $mid_master scan_enable_mid_$mids
  incr mids
}
utl::info FLW 942 "scan enable tree: [llength $leaves] leaf and $mids mid buffers"
