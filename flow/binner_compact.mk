# the compact part, release 1.6: release 1.5's function laid out afresh in a
# square slot at 62% starting utilization. The register-gated part's flow
# configuration, and below it only what differs, each with its reason
# (specification, section Compact part).
include $(dir $(lastword $(MAKEFILE_LIST)))binner_gated.mk

# outline
# A square sized at the part's first synthesis so that its cells with scan,
# the spare cells and the ten macros fill 62% of the core, the core four rows
# inside the die on every side as in release 1.0, and its side a whole number
# of row pairs.
export DIE_AREA = 0 0 121.500 121.500
export CORE_AREA = 1.080 1.080 120.420 120.420
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)compact_floorplan.tcl

# macros
# Three banks stand one above another in each of the two western columns of the
# bank field, and two in the eastern column against the south and north core
# edges, so that the list and free-chunk pins keep a band between them.
# BANK_CHANNEL is the channel west of the middle column's banks,
# EAST_CHANNEL the wider one west of the eastern column's, which opens into
# that band.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)compact_macros.tcl
export BANK_CHANNEL = 6
export EAST_CHANNEL = 8

# pins
# Sides as release 1.0's, each edge's pins in the order of release 1.0's
# abstract, spread evenly over the new edge; the placer's constraints give the
# sides, and the positions are set before global placement.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)compact_sides.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)compact_place.tcl
export PIN_ORDER_LEF = $(FLOW_SCRIPTS)../views/binner.lef

# power grid
# Release 1.0's layers, widths and pitches, with the straps of M7 to M9 centred
# on the square core.
export PDN_TCL = $(FLOW_SCRIPTS)compact_pdn.tcl

# placement
# Release 1.4 placed at 54.6% utilization under a target density of 0.62. At
# 62.3% the same target spread the cells evenly over the core and lengthened
# the wires; the same ratio to the utilization, 0.70, lets the placer keep each
# unit together (specification, section Compact part).
export PLACE_DENSITY = 0.70
