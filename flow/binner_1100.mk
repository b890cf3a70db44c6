# the 1,100 MHz grade: release 1.0's flow configuration, and below it only what
# differs (specification, section Speed grade of 1,100 MHz)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# pins
# The grade's abstract must equal release 1.0's, so the pins are moved to the
# release abstract's places once the pin placer has run, ahead of the
# global placement that writes them out.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)pins_release.tcl
export RELEASE_LEF = $(FLOW_SCRIPTS)../views/binner.lef
