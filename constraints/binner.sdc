source /opt/signoff/sdc.tcl

# times in ps and loads in fF, the units of the ASAP7 libraries

# core clock
if {![info exists core_period]} {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]

# axi clock
# axi_clk is divided from clk outside the block and is edge-aligned with it at
# the pins, so paths between the two are ordinary single-cycle paths and the
# clocks are deliberately left in one group.
if {![info exists axi_period]} {
  set axi_period 2000
}
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The compact part (sram_checks 1) also takes 10% on their setup and hold
# checks. A check derate lengthens a setup check when late and a hold check
# when early, so both are 1.10. The parts released before it were laid out and
# signed off without this, and keep it so.
if {![info exists sram_checks]} {
  set sram_checks 0
}
if {$sram_checks} {
  set_timing_derate -late -cell_check 1.10 $sram_cells
  set_timing_derate -early -cell_check 1.10 $sram_cells
}

# drive and load
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 1.8 [all_inputs -no_clocks]
set_load 2.4 [all_outputs]

# budgets
# Budgets count from the mean clock arrival at the registers. Before the clock
# tree that is the clock edge itself, and afterwards at_mean_arrival names a
# reference register, so the flow must read this file again once the tree is
# built.
proc port_budget {edge budget ports} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# vertex stream
port_budget $core_edge 400 {vtx_valid vtx_ready vtx_data[*]}

# free-chunk stream
port_budget $core_edge 450 {fc_valid fc_ready fc_data[*]}

# list writes
port_budget $core_edge 500 {lst_valid lst_ready lst_data[*]}

# axi slave
port_budget $axi_edge 900 {s_axi_*}

# resets
# Both resets are registered at their pins, so inside they need only a short
# wire and one register's setup. Their budgets are fixed in ps: half of each
# clock's period at 1.0 GHz, where the block was first specified, kept at every
# period so that the top times its reset tree once. At a shorter period the
# outside takes more than half (specification, section Port budgets).
port_budget $core_edge 500 rst_n
port_budget $axi_edge 1000 axi_rst_n

# scan
# scan_en stays free in this file, so that placement and repair see the shift
# paths. Chain 0 holds the axi_clk flops.
port_budget $core_edge 500 {scan_en scan_in[7:1] scan_out[7:1]}
port_budget $axi_edge 500 {scan_in[0] scan_out[0]}
