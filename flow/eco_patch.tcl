source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set output_odb $::env(RESULTS_DIR)/5_1_patch.odb
source $::env(ECO_CONES)

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# cells of the start database
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# fillers
# Fillers are taken out for the legalization and put back where no new cell
# stands, so that only the fill under the patch changes.
set fillers [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# extracted wires of the start database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_1_patch_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_1_patch_start.spef
}
global_route -start_incremental

# changed registers
# A register that the database holds keeps its place, clock and scan pins, and
# loses only its data inputs. Its old cone is swept below.
set created [dict create]
set old_nets [list]
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict for {pin key} $pins {
      set iterm [$inst findITerm $pin]
      if {$pin eq "CLK" || [$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
    continue
  }
  if {[regexp {^DFFHQN} $master]} {
    set master [regsub {^DFFHQN} $master SDFH]
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 970 "no master $master for $name"
  }
  dict set created $name [odb::dbInst_create $block $cell [escaped $name]]
}

# cone cells
set cone_insts [dict create]
foreach entry $eco_cone {
  lassign $entry name master pins
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 970 "no master $master for $name"
  }
  dict set cone_insts $name [odb::dbInst_create $block $cell ${prefix}[string trim $name _]]
}

# nets
set new_nets [dict create]
proc new_net {name} {
  global new_nets block prefix
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block ${prefix}_net[string trim $name _]]
  }
  return [dict get $new_nets $name]
}

# A port's net is taken at the register or gate nearest to the load, among
# those that the port feeds in the patched netlist, so the new load joins the
# buffer tree that the layout built for the port.
proc port_net {port near} {
  global block eco_siblings
  set best ""
  set best_distance 0
  if {[dict exists $eco_siblings $port]} {
    foreach sibling [dict get $eco_siblings $port] {
      lassign $sibling name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set gap [distance [location $inst] $near]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    set best [[$block findBTerm $port] getNet]
  }
  return $best
}

proc resolve {key near} {
  global block created
  switch [lindex $key 0] {
    new {
      return [new_net [lindex $key 1]]
    }
    reg {
      lassign $key kind name pin
      if {[dict exists $created $name]} {
        return [new_net $name/$pin]
      }
      return [[[$block findInst $name] findITerm $pin] getNet]
    }
    pin {
      lassign $key kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 971 "the database has no $name"
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      return [port_net [lindex $key 1] $near]
    }
  }
  utl::error FLW 972 "unknown net key $key"
}

# first places
# Each new cell starts at the mean of the cells it connects to in the
# database, then moves to the mean of all its neighbours a few times, so that
# the legalizer takes it to free sites near its cone.
set cells [dict create]
foreach entry [concat $eco_registers $eco_cone] {
  lassign $entry name master pins
  if {[dict exists $created $name]} {
    dict set cells $name [list [dict get $created $name] $pins]
  } elseif {[dict exists $cone_insts $name]} {
    dict set cells $name [list [dict get $cone_insts $name] $pins]
  }
}

# loads of each new net, by the patched netlist's names
set drivers [dict create]
dict for {name cell} $cells {
  lassign $cell inst pins
  dict for {pin key} $pins {
    set mterm [[$inst getMaster] findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set drivers [lindex $key 1] $name
    }
  }
}

set anchors [dict create]
set neighbours [dict create]
dict for {name cell} $cells {
  dict set anchors $name [list]
  dict set neighbours $name [list]
}
dict for {name cell} $cells {
  lassign $cell inst pins
  dict for {pin key} $pins {
    set kind [lindex $key 0]
    set source [lindex $key 1]
    if {$kind eq "pin" || ($kind eq "reg" && ![dict exists $created $source])} {
      dict lappend anchors $name [location [$block findInst $source]]
    } elseif {[dict exists $drivers $source] && [dict get $drivers $source] ne $name} {
      dict lappend neighbours $name [dict get $drivers $source]
      dict lappend neighbours [dict get $drivers $source] $name
    }
  }
}
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  if {[dict exists $created $name] || $inst eq "NULL"} {
    continue
  }
  dict for {pin key} $pins {
    if {[lindex $key 0] eq "new" && [dict exists $drivers [lindex $key 1]]} {
      dict lappend anchors [dict get $drivers [lindex $key 1]] [location $inst]
    }
  }
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
dict for {name points} $anchors {
  dict set places $name [expr {[llength $points] > 0 ? [mean $points] : $centre}]
}
for {set round 0} {$round < 20} {incr round} {
  set moved [dict create]
  dict for {name points} $anchors {
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $places $other]
    }
    dict set moved $name [expr {[llength $points] > 0 ? [mean $points] : [dict get $places $name]}]
  }
  set places $moved
}

# connections
dict for {name cell} $cells {
  lassign $cell inst pins
  set near [dict get $places $name]
  dict for {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 973 "$name has no pin $pin"
    }
    $iterm connect [resolve $key $near]
  }
}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {[dict exists $created $name]} {
    continue
  }
  set inst [$block findInst $name]
  dict for {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$pin ne "CLK" && ![$iterm isOutputSignal]} {
      $iterm connect [resolve $key [location $inst]]
    }
  }
}

# clock of new gates
# A new gate hangs where the nearest gate of the start database hangs, which
# the tree builder balanced against the plain flops, and takes a BUFx8 behind
# it if that gate has one, so its flops are clocked like that gate's.
proc gate_flops {gate} {
  set flops [list]
  foreach branch [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$branch getInst]
    if {[string match SDF* [[$load getMaster] getName]]} {
      lappend flops $load
    } elseif {[$branch isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      foreach sink [[[$load findITerm Y] getNet] getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
          lappend flops [$sink getInst]
        }
      }
    }
  }
  return $flops
}

# the port at the root of a clock net, up through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc nearest_gate {place clock} {
  global block start_cells
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]
        && [llength [gate_flops $inst]] > 0 && [clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      set gap [distance [location $inst] $place]
      if {$nearest eq "" || $gap < $best} {
        set nearest $inst
        set best $gap
      }
    }
  }
  return $nearest
}

set clock_buffers 0
set twins [dict create]
dict for {name inst} $created {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set twin [nearest_gate [dict get $places $name] $clock]
  if {$twin eq ""} {
    utl::error FLW 981 "no clock gate in the start database to hang $name beside"
  }
  dict set twins $name $twin
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$twin findITerm CLK] getNet]

  set buffered ""
  foreach iterm [[[$twin findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered [[[$iterm getInst] getMaster] getName]
    }
  }
  utl::info FLW 982 "$name hangs beside [$twin getName] on [[$clock_pin getNet] getName]"
  if {$buffered eq ""} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $buffered] ${prefix}_clkbuf_$clock_buffers]
  set leaf [odb::dbNet_create $block ${prefix}_clknet_$clock_buffers]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  dict set places ${prefix}_clkbuf_$clock_buffers [dict get $places $name]
  dict set cells ${prefix}_clkbuf_$clock_buffers [list $buffer {}]
  incr clock_buffers
}

# scan
# New flops join a chain next to the nearest flop of the gate that the new gate
# hangs beside, as one run ordered by nearest neighbour. The run goes between that flop and
# the scan input that follows it, behind any hold buffers on the way, so the
# chain keeps its ends and its order elsewhere.
proc scan_feed {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $net $iterm]
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [[[$load findITerm Y] getNet] getITerms] ne ""} {
        set next [[$load findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set new_flops [list]
dict for {name inst} $created {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $name
  }
}
if {[llength $new_flops] > 0} {
  set middle [mean [lmap name $new_flops {dict get $places $name}]]
  set candidates [list]
  dict for {name twin} $twins {
    foreach inst [gate_flops $twin] {
      lappend candidates [list [distance [location $inst] $middle] $inst]
    }
  }
  set anchor ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set feed [scan_feed [lindex $candidate 1]]
    if {$feed ne ""} {
      set anchor [lindex $candidate 1]
      break
    }
  }
  if {$anchor eq ""} {
    utl::error FLW 976 "no chain flop behind the gates that the new gates hang beside"
  }
  lassign $feed feed_net successor

  set order [list]
  set left $new_flops
  set here [location $anchor]
  while {[llength $left] > 0} {
    set pick 0
    set best ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set gap [distance [dict get $places [lindex $left $i]] $here]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set pick $i
      }
    }
    set name [lindex $left $pick]
    lappend order $name
    set here [dict get $places $name]
    set left [lreplace $left $pick $pick]
  }

  set scan_enable [[$anchor findITerm SE] getNet]
  set net $feed_net
  foreach name $order {
    set inst [dict get $created $name]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $net
  utl::info FLW 974 "[llength $order] new flops join the chain after [$anchor getName], before [[$successor getInst] getName]"
}

# sweep
# Cells of the old cones that drive nothing now go, and so do the nets left
# without pins. Registers, gates, macros and the clock tree stay.
set removed 0
set swept [list]
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fake)} $master] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# legalization
# Every cell of the start database is locked, so only new cells move.
proc legalize {} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    }
  }
  check_placement
}

dict for {name cell} $cells {
  set inst [lindex $cell 0]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
legalize

set out [open $::env(REPORTS_DIR)/5_1_patch_swept.txt w]
puts $out [join [lsort $swept] \n]
close $out
utl::info FLW 975 [format "%d cells copied from the patched netlist, %d new registers and gates, %d clock buffers, %d cells swept" \
  [dict size $cone_insts] [dict size $created] $clock_buffers $removed]

# touched nets
proc touched_nets {} {
  global block start_cells start_nets
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
      dict set touched $name 1
    }
  }
  return $touched
}

# clock skew of the new registers
# The latest arrival at each new flop is set against the flops of the gate
# that the new gate hangs beside, and the plain flops on that net.
proc clock_arrival {name} {
  return [get_property [get_pins $name/CLK] arrival_max]
}

proc spread {flops} {
  set arrivals [lsort -real [lmap flop $flops {clock_arrival [$flop getName]}]]
  return [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}

proc report_skew {when} {
  global block created twins
  dict for {name gate} $created {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set nearest [dict get $twins $name]
    set leaf_flops [list]
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaf_flops [$iterm getInst]
      }
    }
    set message "$when: clock arrival of the flops of [$gate getName] [spread [gate_flops $gate]]"
    if {$nearest ne ""} {
      append message ", of [$nearest getName] [spread [gate_flops $nearest]]"
    }
    if {[llength $leaf_flops] > 0} {
      append message ", of the plain flops on its clock net [spread $leaf_flops]"
    }
    utl::info FLW 977 $message
  }
}

# repair of the touched paths
# Cells of the start database and the nets that kept their pins are held, so
# the repair can only size and buffer what the patch made or loaded. The held
# nets keep the start database's extracted wires, and the others are taken as
# placed, without wire, until the timing stage after the route.
set touched [touched_nets]
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 978 "[dict size $touched] nets touched by the patch, $held_nets held"

set hold_options [list]
if {[env_var_exists_and_non_empty ECO_HOLD_TCL]} {
  source $::env(ECO_HOLD_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -setup_margin 5 -hold_margin 5 {*}$hold_options

report_skew "after the repair"

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
legalize

# fill back outside the new cells
set blocked [list]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient
  set cell [$db findMaster $master]
  lassign $location x y
  set x_max [expr {$x + [$cell getWidth]}]
  set y_max [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x_max > $bx0 && $y < $by1 && $y_max > $by0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement $::env(FILL_CELLS)
utl::info FLW 979 "[llength $fillers] fillers taken out, $restored put back"

# global route of the touched nets
set touched [touched_nets]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 980 "[dict size $touched] nets to route again"

write_db $output_odb
