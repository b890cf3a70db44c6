# power-aware placement and repair
# The layout tool prices power in placement and repair once a session names a
# test: here the dump of the ports on the workload (POWER_TEST_VCD), which the
# tool plays through the netlist. A price of power of 3% of area for 1% of
# power has placement also line registers up for their clock, which keeps the
# trees below the clock gates short, and costs period unless the price of
# period is twice as high. Sourced by each stage of the power-recovered part
# that places, builds the tree or repairs (POWER_TEST_TCL, flow/power_test.tcl).
if {![info exists ::env(POWER_TEST_VCD)] || ![file exists $::env(POWER_TEST_VCD)]} {
  error "POWER_TEST_VCD names no dump of the ports"
}
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope power_dump/bench/dut
set_opt_config -area_per_power 3 -area_per_period 6
