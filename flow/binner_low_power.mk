# the power-recovered part at 1.0 GHz: release 1.0's flow configuration, and
# below it only what differs (specification, section Power-recovered part)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# pins
# The abstract must equal release 1.0's, so the pins are moved to the release
# abstract's places once the pin placer has run, ahead of the global placement
# that writes them out.
export RELEASE_LEF = $(FLOW_SCRIPTS)../views/binner.lef

# pricing of power
# Each stage that places, builds the tree or repairs prices power as the
# implementation's POWER_TEST_TCL says (flow/power_test.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)low_power_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)power_test.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)low_power_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)power_test.tcl

# clock tree
# The RVT registers and gates take about the same energy at their clock pins
# from 5 to 160 ps of slew, so the leaves aim at 80 ps (the platform's pace
# gives 37.5) with fewer and smaller buffers. Sign-off allows 60 ps at TT and
# reads 52.5 ps on this tree; an aim of 75 ps gave a tree above the gates that
# took 0.14 mW more.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_slew 80

# repair
# Sign-off must read hold of at least 6 ps at FF, and port paths can read a few
# ps worse there than in the timing ECO stage, so that stage repairs below 8.
export ECO_HOLD_MARGIN = 8
