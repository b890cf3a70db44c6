set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $env(SYNTH_THREADS)

# libraries
# LVT comes first, since the first library fixes the units (ps, fF) and the
# layout takes its clock buffers from the first Vt.
read_liberty $env(SYNTH_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)

# The bars match the platform's layout flow, so synthesis and repair choose
# from one set of cells. DFFHQx4 has no scan twin, so every flop maps to the
# DFFHQN family and layout swaps it for SDFH. Flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $env(SYNTH_MACRO_LEFS)
flow_source $platform/setRC.tcl

# design
set parameters {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
  lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top $top {*}$parameters $env(RTL_FILES)

# Registers keep their names, values and polarity, so that equivalence checks
# can pair them one to one and layout can swap each for its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
# An implementation at another clock gives its periods as Tcl variables of the
# SDC (SYNTH_SDC_VARS, name and value pairs), set ahead of reading it.
if {[info exists env(SYNTH_SDC_VARS)]} {
  foreach {name value} $env(SYNTH_SDC_VARS) {
    set $name $value
  }
}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the clocks are
# taken as ideal at the registers rather than at the clock pins.
set_clock_latency 0 [all_clocks]

# Synthesis takes 5% more late derate than sign-off, as room for what
# placement and wires will cost.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# build
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 40 -group_path_count 40 > $out/paths.txt

# counts
set counts [dict create L 0 R 0 SL 0 macro 0 flop 0 gate 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
    set area [expr {$area + [get_property $cell area]}]
  } else {
    dict incr counts macro
  }
  if {[string match DFF* $master]} {
    dict incr counts flop
  } elseif {[string match ICG* $master]} {
    dict incr counts gate
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "flops [dict get $counts flop]"
puts $summary "clock_gates [dict get $counts gate]"
puts $summary "macros [dict get $counts macro]"
puts $summary "area_um2 [format %.1f $area]"
foreach vt {L R SL} {
  puts $summary "vt_$vt [dict get $counts $vt] [format %.1f%% [expr {100.0 * [dict get $counts $vt] / $cells}]]"
}
close $summary

write_netlist $out/$top.v
