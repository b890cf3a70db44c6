# the register-gated part at 1.0 GHz: the power-recovered part's flow
# configuration, and below it only what differs (specification, section
# Register-gated part)
include $(dir $(lastword $(MAKEFILE_LIST)))binner_low_power.mk

# spare cells
# Groups of spare cells go in before detailed placement, which legalizes them,
# over the placed region of every unit, and are fixed once it is done
# (specification, section Spare cells).
export SPARE_GROUPS = 36
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)spare_fixed.tcl
