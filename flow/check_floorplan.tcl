# the flow's settings would replace the inputs of this run, so these are read first
set def_file $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "release"}]
set pin_order_lef [expr {[info exists ::env(CHECK_PIN_LEF)] ? $::env(CHECK_PIN_LEF) : "views/binner.lef"}]
source $::env(FLOW_VARS)

# outline of each part
# Every part but the compact one keeps release 1.0's outline. The compact
# part's sizing also counts its spare groups, and its die must be square.
set part_targets {
  release {die {157.950 105.300} core {1.080 1.080 156.870 104.220} utilization 54.0 aspect {} spares 0}
  compact {die {121.500 121.500} core {1.080 1.080 120.420 120.420} utilization 62.0 aspect 1.0 spares 1}
}
if {![dict exists $part_targets $part]} {
  puts [format "FAIL  %-22s %s" part "CHECK_PART '$part' is none of {[dict keys $part_targets]}"]
  puts "floorplan check: 1 failed"
  exit 1
}
set frozen_die [dict get $part_targets $part die]
set frozen_core [dict get $part_targets $part core]
set sized_utilization [dict get $part_targets $part utilization]
set sized_aspect [dict get $part_targets $part aspect]

# floorplan and scan targets
set keepout_size 12.0
set keepout_center {0.35 0.40}
set keepout_layers {M1 M2 M3 M4}
set top_signal_layer M7
set supply_pin_layer M9
set minimum_channel 5.0
set chain_clocks {axi_clk clk clk clk clk clk clk clk}
array set pin_sides {
  vtx_* left
  lst_* right
  fc_* right
  s_axi_* bottom
  clk bottom
  axi_clk bottom
  rst_n bottom
  axi_rst_n bottom
  scan_* bottom
}

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings
proc same_numbers {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {![string is double -strict $a] || abs($a - $b) > 1e-6} {
      return 0
    }
  }
  return 1
}
verdict settings_die [same_numbers $::env(DIE_AREA) [concat 0 0 $frozen_die]] \
  "DIE_AREA $::env(DIE_AREA)"
verdict settings_core [same_numbers $::env(CORE_AREA) $frozen_core] \
  "CORE_AREA $::env(CORE_AREA)"
verdict settings_keepout [expr {$::env(KEEPOUT_SIZE) == $keepout_size \
  && [lindex $::env(KEEPOUT_CENTER) 0] == [lindex $keepout_center 0] \
  && [lindex $::env(KEEPOUT_CENTER) 1] == [lindex $keepout_center 1]}] \
  "KEEPOUT_SIZE $::env(KEEPOUT_SIZE), KEEPOUT_CENTER $::env(KEEPOUT_CENTER)"
verdict settings_channel [expr {$::env(BANK_CHANNEL) >= $minimum_channel}] \
  "BANK_CHANNEL $::env(BANK_CHANNEL)"
verdict settings_top_layer [expr {$::env(MAX_ROUTING_LAYER) == $top_signal_layer}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# outline
set die_size [list [um [$die dx]] [um [$die dy]]]
verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [same_numbers $die_size $frozen_die]}] \
  [format "die %.3f x %.3f um, frozen %s" {*}$die_size $frozen_die]
if {$sized_aspect ne ""} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict aspect_ratio [expr {abs($aspect - $sized_aspect) <= 0.001}] \
    [format "die width over height %.4f, sized at %.3f" $aspect $sized_aspect]
}

# utilization of the synthesized cells with scan flops, and the macros
set core_x1 [$die xMax]
set core_y1 [$die yMax]
set core_x2 [$die xMin]
set core_y2 [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x1 [expr {min($core_x1, [$box xMin])}]
  set core_y1 [expr {min($core_y1, [$box yMin])}]
  set core_x2 [expr {max($core_x2, [$box xMax])}]
  set core_y2 [expr {max($core_y2, [$box yMax])}]
}
set core_area [expr {[um [expr {$core_x2 - $core_x1}]] * [um [expr {$core_y2 - $core_y1}]]}]
set netlist [open $netlist_file]
set synthesized_area 0.0
set missing [list]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> cell name]} {
    continue
  }
  if {$cell in {module input output inout wire assign}} {
    continue
  }
  if {[regexp {^DFFHQNx[0-9]+_} $cell]} {
    set cell [regsub {^DFFHQN} $cell SDFH]
  }
  set master [$db findMaster $cell]
  if {$master == "NULL"} {
    lappend missing $cell
    continue
  }
  set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist

# spare groups are placed after synthesis, so they are taken from the layout
set sized_area $synthesized_area
set spare_note ""
if {[dict get $part_targets $part spares]} {
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr spare_cells
    }
  }
  set sized_area [expr {$synthesized_area + $spare_area}]
  set spare_note [format " with %d spare cells of %.1f um2" $spare_cells $spare_area]
}
set utilization [expr {100.0 * $sized_area / $core_area}]
set core_box [list [um $core_x1] [um $core_y1] [um $core_x2] [um $core_y2]]
verdict core [same_numbers $core_box $frozen_core] \
  [format "rows span %.3f %.3f %.3f %.3f um" {*}$core_box]
verdict utilization [expr {[llength $missing] == 0}] \
  [format "%.1f um2%s in a core of %.1f um2, %.2f%% (the outline was sized at %.0f%%)%s" \
    $sized_area $spare_note $core_area $utilization $sized_utilization \
    [expr {[llength $missing] ? ", unknown cells [lsort -unique $missing]" : ""}]]

# keep-out
set half [expr {$keepout_size * $dbu / 2.0}]
set mid_x [expr {[$die xMin] + [lindex $keepout_center 0] * [$die dx]}]
set mid_y [expr {[$die yMin] + [lindex $keepout_center 1] * [$die dy]}]
set keepout [list [expr {$mid_x - $half}] [expr {$mid_y - $half}] \
  [expr {$mid_x + $half}] [expr {$mid_y + $half}]]
proc same_box {box reference} {
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] expected $reference {
    if {abs($value - $expected) > 1} {
      return 0
    }
  }
  return 1
}
proc overlaps {x1 y1 x2 y2} {
  global keepout
  lassign $keepout kx1 ky1 kx2 ky2
  return [expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}]
}

set placement_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [same_box [$blockage getBBox] $keepout]} {
    set placement_blockage 1
  }
}
set blocked_layers [list]
foreach obstruction [$block getObstructions] {
  if {[same_box [$obstruction getBBox] $keepout]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set intruders [list]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows inside [lrange $intruders 0 4]"

# wire shapes of a net, vias by their metal layers
proc net_shapes {net} {
  set shapes [list]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via == "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            lappend shapes [list [[$via_box getTechLayer] getName] \
              [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    return $shapes
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set keepout_shapes [list]
set high_signals [list]
set routed_nets 0
foreach net [$block getNets] {
  set shapes [net_shapes $net]
  if {[llength $shapes] > 0 && ![$net isSpecial]} {
    incr routed_nets
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $keepout_layers && [overlaps $x1 $y1 $x2 $y2]} {
      lappend keepout_shapes "[$net getName] on $layer"
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {![$net isSpecial] && $level > $top_level} {
      lappend high_signals "[$net getName] on $layer"
    }
  }
}
verdict keepout_shapes [expr {[llength $keepout_shapes] == 0}] \
  "[llength $keepout_shapes] shapes on M1 to M4 inside, $routed_nets signal nets routed [lrange [lsort -unique $keepout_shapes] 0 4]"

# The final report of the flow deletes routing blockages before it writes its
# layout, so a routed layout is held to its shapes alone.
set unblocked [list]
foreach layer $keepout_layers {
  if {$layer ni $blocked_layers} {
    lappend unblocked $layer
  }
}
verdict keepout_blockages [expr {$placement_blockage && ([llength $unblocked] == 0 || $routed_nets > 0)}] \
  [format "12 x 12 um at %.3f %.3f, placement %s, routing missing on {%s}%s" \
    [um [lindex $keepout 0]] [um [lindex $keepout 1]] \
    [expr {$placement_blockage ? "found" : "missing"}] $unblocked \
    [expr {$routed_nets > 0 ? ", routed" : ""}]]

# pins
set misplaced [list]
set high_pins [list]
set supply_pins [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[[$bterm getNet] isSpecial]} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set side ""
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins $name
      }
      set along_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set along_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[$box xMin] == [$die xMin]} {
        set side left
        set along $along_y
      } elseif {[$box xMax] == [$die xMax]} {
        set side right
        set along $along_y
      } elseif {[$box yMin] == [$die yMin]} {
        set side bottom
        set along $along_x
      } elseif {[$box yMax] == [$die yMax]} {
        set side top
        set along $along_x
      }
    }
  }
  if {$side != ""} {
    lappend layout_edges($side) [list $along $name]
  }
  set expected ""
  foreach pattern [array names pin_sides] {
    if {[string match $pattern $name]} {
      set expected $pin_sides($pattern)
    }
  }
  if {$side == "" || $side != $expected} {
    lappend misplaced "$name on '$side', wanted '$expected'"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# pin order by edge, west and east by y, south and north by x
set abstract_edges [dict create]
if {[catch {open $pin_order_lef} lef]} {
  verdict pin_order 0 "cannot read $pin_order_lef"
} else {
  set pin ""
  set signal 0
  set width ""
  set height ""
  while {[gets $lef line] >= 0} {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set width [lindex $words 1]
        set height [lindex $words 3]
      }
      PIN {
        set pin [lindex $words 1]
        set signal 0
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      RECT {
        if {$pin ne "" && $signal} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          if {$x1 <= 0.0} {
            dict lappend abstract_edges left [list [expr {($y1 + $y2) / 2.0}] $pin]
          } elseif {$x2 >= $width} {
            dict lappend abstract_edges right [list [expr {($y1 + $y2) / 2.0}] $pin]
          } elseif {$y1 <= 0.0} {
            dict lappend abstract_edges bottom [list [expr {($x1 + $x2) / 2.0}] $pin]
          } elseif {$y2 >= $height} {
            dict lappend abstract_edges top [list [expr {($x1 + $x2) / 2.0}] $pin]
          }
        }
        set pin ""
      }
    }
  }
  close $lef

  set out_of_order [list]
  set compared 0
  foreach edge {left right bottom top} compass {west east south north} {
    set expected [list]
    if {[dict exists $abstract_edges $edge]} {
      set expected [lmap entry [lsort -real -index 0 [lsort -index 1 [dict get $abstract_edges $edge]]] {lindex $entry 1}]
    }
    set found [list]
    if {[info exists layout_edges($edge)]} {
      set found [lmap entry [lsort -real -index 0 [lsort -index 1 $layout_edges($edge)]] {lindex $entry 1}]
    }
    incr compared [llength $found]
    for {set index 0} {$index < max([llength $expected], [llength $found])} {incr index} {
      set want [lindex $expected $index]
      set have [lindex $found $index]
      if {$want ne $have} {
        lappend out_of_order [format "%s pin %d is %s where the abstract has %s" $compass [expr {$index + 1}] \
          [expr {$have eq "" ? "missing" : $have}] [expr {$want eq "" ? "none" : $want}]]
        break
      }
    }
  }
  verdict pin_order [expr {$width ne "" && [dict size $abstract_edges] > 0 && [llength $out_of_order] == 0}] \
    "$compared signal pins against $pin_order_lef, [llength $out_of_order] edges out of order [join $out_of_order {; }]"
}

set supply_layers [lsort -unique $supply_pins]
verdict supply_pins [expr {$supply_layers == $supply_pin_layer}] "supply pins on {$supply_layers}"
verdict top_signal_layer [expr {[llength $high_pins] == 0 && [llength $high_signals] == 0}] \
  "signal pins and wires above $top_signal_layer: [lrange [concat $high_pins [lsort -unique $high_signals]] 0 4]"

# macros
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set bad_macros [list]
set macros [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || $x % $grid != 0 || $y % $grid != 0 \
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "[$inst getName] [$inst getOrient] at [um $x] [um $y]"
  }
}
verdict macros [expr {[llength $macros] == 10 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, [llength $bad_macros] off grid, turned or outside the die [lrange $bad_macros 0 2]"

# A bank's pins are on its west edge, on its east edge when it is mirrored (MY),
# and the channel on that side is held wherever another macro faces it.
set narrow [list]
set narrow_east [list]
set mirrored 0
foreach inst $macros {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
    continue
  }
  set east_pins [expr {[$inst getOrient] eq "MY"}]
  incr mirrored $east_pins
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other == $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$east_pins} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {[$other_box xMin] >= [$box xMax] && $gap < $minimum_channel} {
        lappend narrow_east [format "%s %.2f um" [$inst getName] $gap]
      }
    } else {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
      if {[$other_box xMax] <= [$box xMin] && $gap < $minimum_channel} {
        lappend narrow [format "%s %.2f um" [$inst getName] $gap]
      }
    }
  }
}
set channel_note "[llength $narrow] banks with a narrow west channel [lrange $narrow 0 2]"
if {$mirrored} {
  set channel_note "[string trimright $channel_note], [llength $narrow_east] of $mirrored mirrored banks with a narrow east channel [lrange $narrow_east 0 2]"
}
verdict bank_channels [expr {[llength $narrow] == 0 && [llength $narrow_east] == 0}] $channel_note

# a used spare against its line of the list: the output drives the listed net,
# which has a load, and the function over its input nets is the listed one
# (a group's tie-low net reads 0, its tie-high net 1)
proc used_spare_fault {inst line group_prefix} {
  lassign $line name master output equals
  set function [lrange $line 4 end]
  if {[[$inst getMaster] getName] ne $master} {
    return "is [[$inst getMaster] getName], listed as $master"
  }
  set templates {INV {~A} BUF {A} NAND2 {~(A & B)} NOR2 {~(A | B)} AOI21 {~(A1 & A2 | B)} OAI21 {~((A1 | A2) & B)}
    AO21 {A1 & A2 | B} AO22 {A1 & A2 | B1 & B2} XOR2 {A ^ B} DFFHQN {~D at the rising edge of CLK} TIEHI {1} TIELO {0}}
  regexp {^([A-Z]+[0-9]*)} $master -> kind
  if {![dict exists $templates $kind]} {
    return "has no known function"
  }
  set expression [dict get $templates $kind]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        return "input [[$iterm getMTerm] getName] open"
      }
      set term [$net getName]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ${group_prefix}_tielo [[$driver getInst] getName]]} {
        set term 0
      } elseif {$driver ne "NULL" && [string match ${group_prefix}_tiehi [[$driver getInst] getName]]} {
        set term 1
      } elseif {$driver ne "NULL" && [string match spare_*_tie* [[$driver getInst] getName]]} {
        return "input [[$iterm getMTerm] getName] on another group's tie"
      }
      set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $term]
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [$net getName] ne $output} {
        return "output not on $output"
      }
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        } elseif {[$load isOutputSignal] && $load ne $iterm} {
          return "output $output also driven by [[$load getInst] getName]"
        }
      }
      if {$loads == 0} {
        return "output $output has no load"
      }
    }
  }
  if {$expression ne $function} {
    return "computes $expression, listed as $function"
  }
  return ""
}

# spare cells, for a part whose configuration asks for them
if {[info exists ::env(SPARE_GROUPS_BUILT)]} {
  source [file dirname [info script]]/spare_regions.tcl
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set halos [list]
  foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }

  foreach {region prefix} $::spare_regions {
    set spare_groups($region) [dict create]
  }

  # spares that a metal-only change took into use, from the list that its
  # first stage wrote: cell, master, output net and function
  set used_spares [dict create]
  if {[info exists ::env(SPARE_USED_LIST)]} {
    set used_path $::env(RESULTS_DIR)/$::env(SPARE_USED_LIST)
    if {![file exists $used_path]} {
      verdict spare_used 0 "no list of used spares at $used_path"
    } else {
      set used_file [open $used_path]
      foreach line [split [read $used_file] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
          continue
        }
        dict set used_spares [lindex $line 0] $line
      }
      close $used_file
    }
  }
  set used_faults [list]
  set left_by_group [dict create]
  set spare_count 0
  set unnamed [list]
  set misplaced [list]
  set loose [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    incr spare_count
    set group ""
    foreach {region prefix} $::spare_regions {
      if {[regexp "^spare_${region}_(\[0-9\]+)_" $name -> number]} {
        set group $region
        dict incr spare_groups($region) $number
      }
    }
    if {$group == ""} {
      lappend unnamed $name
    }

    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend misplaced "$name [$inst getPlacementStatus]"
    } elseif {[overlaps $x1 $y1 $x2 $y2]} {
      lappend misplaced "$name in the keep-out"
    } elseif {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
      lappend misplaced "$name outside the core"
    } else {
      foreach halo $halos {
        lassign $halo macro hx1 hy1 hx2 hy2
        if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
          lappend misplaced "$name in the halo of $macro"
        }
      }
    }

    # inputs on a tie cell of the same group, outputs open, but for a used
    # spare, whose output drives the listed net and whose function is listed
    set group_prefix [regsub {_[a-z0-9]+(_[0-9]+)?$} $name ""]
    if {[dict exists $used_spares $name]} {
      set fault [used_spare_fault $inst [dict get $used_spares $name] $group_prefix]
      if {$fault ne ""} {
        lappend used_faults "$name $fault"
      }
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      dict incr left_by_group $group_prefix
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [expr {[$iterm getNet] == "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
        if {$driver == "NULL" || ![string match ${group_prefix}_tie* [[$driver getInst] getName]]} {
          lappend loose "$name/[[$iterm getMTerm] getName] not tied"
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"
          && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend loose "$name/[[$iterm getMTerm] getName] connected"
      }
    }
  }

  set empty [list]
  set counts [list]
  set group_count 0
  foreach {region prefix} $::spare_regions {
    set groups [dict size $spare_groups($region)]
    incr group_count $groups
    lappend counts "$region $groups"
    if {$groups == 0} {
      lappend empty $region
    }
  }
  verdict spare_groups [expr {[llength $empty] == 0 && [llength $unnamed] == 0
      && $group_count == $::env(SPARE_GROUPS_BUILT)}] \
    "$spare_count cells in $group_count groups of $::env(SPARE_GROUPS_BUILT) built, {[join $counts {, }]}[expr {[llength $empty] ? ", none in {$empty}" : ""}][expr {[llength $unnamed] ? ", of no region [lrange $unnamed 0 2]" : ""}]"
  verdict spare_placement [expr {$spare_count > 0 && [llength $misplaced] == 0}] \
    "[llength $misplaced] not fixed, or outside the core, in the keep-out or in a macro halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um [lrange $misplaced 0 3]"
  verdict spare_ties [expr {[llength $loose] == 0}] \
    "[llength $loose] inputs untied or outputs connected [lrange $loose 0 3]"
  if {[info exists ::env(SPARE_USED_LIST)]} {
    set missing [list]
    foreach name [dict keys $used_spares] {
      if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
      }
    }
    verdict spare_used [expr {[dict size $used_spares] > 0 && [llength $used_faults] == 0 && [llength $missing] == 0}] \
      "[dict size $used_spares] in use as listed, [llength $used_faults] differ from the list [lrange $used_faults 0 2][expr {[llength $missing] ? ", not in the layout: $missing" : ""}]"

    # what is left for the next change, by group and by region
    set by_region [dict create]
    dict for {group count} $left_by_group {
      regexp {^spare_(.*)_[0-9]+$} $group -> region
      dict incr by_region $region $count
    }
    set used_groups [lsort -unique [lmap name [dict keys $used_spares] {regsub {_[a-z0-9]+(_[0-9]+)?$} $name ""}]]
    set group_left [lmap group $used_groups {format "%s %d" $group [expr {[dict exists $left_by_group $group] ? [dict get $left_by_group $group] : 0}]}]
    puts "INFO  spares left         [tcl::mathop::+ {*}[dict values $left_by_group]] logic cells and flops in [dict size $left_by_group] groups; in the groups used: [join $group_left {, }]; by region: [join [lmap {region count} [dict get $by_region] {format "%s %d" $region $count}] {, }]"
  }
}

# scan chains
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc clock_port {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# scan inputs and scan outputs reached from a net through buffers and inverters
proc next_links {net} {
  set found [list]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
set chain_faults [list]
set chain_lengths [list]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set clocks [list]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    lappend chain_lengths 0
    continue
  }
  set net [$port getNet]
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops: $links"
      break
    }
    set link [lindex $links 0]
    if {$link == "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $link] || [dict exists $on_chain $link]} {
      lappend chain_faults "chain $chain runs into $link"
      break
    }
    dict set on_chain $link $chain
    incr length
    lappend clocks [clock_port [[$link findITerm CLK] getNet]]
    set net [[$link findITerm QN] getNet]
    if {$net == "NULL"} {
      lappend chain_faults "chain $chain ends open"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {$clocks != [lindex $chain_clocks $chain]} {
    lappend chain_faults "chain $chain is clocked by {$clocks}"
  }
  lappend chain_lengths $length
}
# The spare flops are plain and unclocked and stay off the chains, so that a
# later change in metal can take them as new registers. They are left out here.
set flops 0
set off_chain [list]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "lengths {$chain_lengths} [lrange $chain_faults 0 3]"
verdict scan_coverage [expr {[llength $off_chain] == 0}] \
  "$flops flops, [llength $off_chain] off the chains [lrange $off_chain 0 4]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
