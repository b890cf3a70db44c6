export DESIGN_NAME = binner
export DESIGN_NICKNAME = binner
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))
ASAP7 := $(FLOW_HOME)/platforms/asap7

# netlist and constraints
# FLOW_NETLIST and FLOW_SDC come from the top Makefile as absolute paths.
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export TIMING_SDC = $(FLOW_SDC)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram7_64x28.lib \
             $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_64x28.lef \
                         $(ASAP7)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# the fakeregfile has no layout at all
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# outline at RTL freeze, sized then for 54% utilization in a 3:2 rectangle
export DIE_AREA = 0 0 157.950 105.300
export CORE_AREA = 1.080 1.080 156.870 104.220
export KEEPOUT_SIZE = 12
export KEEPOUT_CENTER = 0.35 0.40
export BANK_CHANNEL = 6
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)pdn_check.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_report.tcl
