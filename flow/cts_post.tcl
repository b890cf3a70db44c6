# sram clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins, a copy of the leaf
# buffer of the nearest flop that hangs from the net that the pins left, fed
# from the same net as that leaf buffer. The SRAM is then clocked with its
# neighbours, and clock gating is kept because only tree buffers are passed.
# An SRAM behind a clock gate of its own keeps its pins on the gate, which is
# hung on the tree further below.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return $net
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input == "NULL"} {
      return $net
    }
    set net $input
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf != "NULL"} {
    lassign [$inst getLocation] x y
    dict lappend leaves [[tree_root $leaf] getName] [list $x $y $leaf]
  }
}

proc nearest_leaf {leaves root_name pin_x pin_y} {
  set leaf [[ord::get_db_block] findNet $root_name]
  if {[dict exists $leaves $root_name]} {
    set best -1
    foreach candidate [dict get $leaves $root_name] {
      lassign $candidate x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set leaf $net
      }
    }
  }
  return $leaf
}

set pins_by_sram [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend pins_by_sram "[[$iterm getInst] getName] $root_name" $iterm
}

set count 0
dict for {key iterms} $pins_by_sram {
  set root_name [lindex $key end]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set leaf [nearest_leaf $leaves $root_name $pin_x $pin_y]
  if {$leaf == "NULL"} {
    utl::error FLW 951 "no clock net for [lindex $key 0]"
  }

  set driver [$leaf getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    utl::info FLW 952 "[lindex $key 0] clocked from [$leaf getName]"
    continue
  }
  set leaf_buffer [$driver getInst]
  set name sram_clock_$count
  incr count
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation [expr {$pin_x - 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  utl::info FLW 952 "[lindex $key 0] clocked by $name beside [$leaf_buffer getName]"
}

# sram clock gates onto the register tree
# The gate moves beside its SRAM's clock pins, where its output is a leaf net
# of the register tree. The RTL's ICGx2 took 80 ps at FF to drive the two
# 25 fF clock pins of a tail bank, so the gate is swapped for the ICGx8DC of
# the same pins, which still takes about as long as the last two levels of the
# tree. It is therefore fed three levels above the nearest flop, through a
# copy of the buffer at that level placed beside the original. The copy keeps
# the long wire to the gate off the tree's nets, since the north banks' clock
# pins lie at the die's north edge, 35 um or more from the bank logic.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach entry $::sram_clock_gates {
  lassign $entry gate root_name iterm
  set box [$iterm getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set leaf [nearest_leaf $leaves $root_name $pin_x $pin_y]
  if {$leaf == "NULL"} {
    utl::error FLW 951 "no clock net for [$gate getName]"
  }

  set feed $leaf
  set upper_buffer "NULL"
  for {set level 0} {$level < 3} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper_buffer [$driver getInst]
    set feed [[$upper_buffer findITerm A] getNet]
  }
  if {$upper_buffer != "NULL"} {
    set name sram_clock_$count
    incr count
    set buffer [odb::dbInst_create $block [$upper_buffer getMaster] $name]
    lassign [$upper_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }

  if {![$gate swapMaster $gate_master]} {
    utl::error FLW 957 "[$gate getName] cannot take [$gate_master getName]"
  }
  $gate setLocation [expr {$pin_x - 2000 - [$gate_master getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  utl::info FLW 956 "[[$iterm getInst] getName] gated by [$gate getName] from [$feed getName]"
}

source [file dirname $::env(POST_CTS_TCL)]/scan_restitch.tcl

estimate_parasitics -placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk tree delayed to the insertion delay of clk
# Paths between the clocks are single-cycle paths, so buffers go in at the
# axi_clk port until the mean register arrivals lie within 10 ps at the slow
# corner. mean_clock_arrival comes from the sign-off helper that the
# constraints source.
if {[info commands mean_clock_arrival] == ""} {
  utl::error FLW 953 "mean_clock_arrival is not defined; the constraints must source the sign-off helper"
}
set delay_master BUFx4_ASAP7_75t_L
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
utl::info FLW 954 [format "axi_clk arrives %.1f ps before clk" $lag]
for {set step 0} {$lag > 10.0 && $step < 16} {incr step} {
  set root [[[ord::get_db_block] findBTerm axi_clk] getNet]
  insert_buffer -net [$root getName] -buffer_cell $delay_master \
    -buffer_name axi_clk_delay_$step -net_name axi_clk_delay_$step
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  utl::info FLW 954 [format "axi_clk arrives %.1f ps before clk" $lag]
}
foreach corner {slow fast} {
  utl::info FLW 955 [format "%s corner: clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

report_clock_skew

# hold repair with the HB delay cells
# The platform bars every *xp* cell, the HB delay cells with them. They are
# freed for this repair alone, so that placement and setup repair never use
# them as buffers.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -digits 1
}
