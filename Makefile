NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TOOLS_MK ?= tools/tools.mk

include $(TOOLS_MK)

.DEFAULT_GOAL := all

FLOW_NETLIST ?= build/synth/binner.v
FLOW_SDC ?= constraints/binner.sdc
FLOW_DIR ?= build/flow
# flow configuration, its files and what else the stamps and the flow are given;
# another implementation (scripts/implementation.mk) sets these
FLOW_CONFIG ?= flow/config.mk
FLOW_MORE_INPUTS ?=
FLOW_MORE_ARGS ?=
FLOW_SIGNOFF ?= signoff/binner.toml
RESULTS := $(FLOW_DIR)/results
OBJECTS := $(FLOW_DIR)/objects
STAMPS := $(FLOW_DIR)/stamps
PICTURES := $(FLOW_DIR)/pictures

# DFFHQx4 has no scan twin, and the platform resets this list, so it is given here
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	RESULTS_DIR=$(abspath $(RESULTS)) \
	OBJECTS_DIR=$(abspath $(OBJECTS)) \
	REPORTS_DIR=$(abspath $(FLOW_DIR)/reports) \
	LOG_DIR=$(abspath $(FLOW_DIR)/logs) \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_MORE_ARGS)

.PHONY: synth floorplan place grt cts route eco final gds picture check-floorplan early clean FORCE

synth: $(FLOW_NETLIST)
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
cts: $(STAMPS)/cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final
gds: $(STAMPS)/gds

# content stamps
# A stage's stamp holds the digests of its inputs, the stamp of the stage before
# it among them. The stage runs only when that content differs from what it last
# ran on, never for a new date alone, and the stamp is written once it succeeds.
define stage
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(DONT_USE_CELLS) $(OPENROAD_EXE)$(FLOW_MORE_ARGS)'; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -e $(3) ]; then rm $$@.new; \
	else echo "$(1): inputs changed"; $(MAKE) --no-print-directory run-$(1) && mv $$@.new $$@; fi
endef

$(eval $(call stage,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk $(FLOW_MORE_INPUTS) flow/floorplan.tcl \
	flow/scan_swap.tcl flow/keepout.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,place,$(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl,$(RESULTS)/3_place.def))
$(eval $(call stage,cts,$(STAMPS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl,$(RESULTS)/4_cts.odb))
$(eval $(call stage,grt,$(STAMPS)/cts,$(RESULTS)/5_1_grt.odb))
$(eval $(call stage,route,$(STAMPS)/grt,$(RESULTS)/5_3_fillcell.odb))
$(eval $(call stage,eco,$(STAMPS)/route flow/eco.tcl flow/eco_check.tcl,$(RESULTS)/5_route.odb))
$(eval $(call stage,final,$(STAMPS)/eco flow/final_report.tcl,$(RESULTS)/6_final.def))
$(eval $(call stage,gds,$(STAMPS)/final,$(RESULTS)/6_final.gds))

# stages
.PHONY: run-floorplan run-place run-cts run-grt run-route run-eco run-final run-gds

run-floorplan:
	mkdir -p $(RESULTS)
	cp $(FLOW_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

run-place:
	$(ORFS) do-place
	ODB_FILE=$(abspath $(RESULTS)/3_place.odb) DEF_FILE=$(abspath $(RESULTS)/3_place.def) \
		$(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(abspath $(RESULTS)/3_place.odb) VERILOG_FILE=$(abspath $(RESULTS)/3_place.v) \
		$(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

run-cts:
	$(ORFS) do-cts

run-grt:
	$(ORFS) do-5_1_grt

run-route:
	$(ORFS) do-5_2_route do-5_3_fillcell

# The eco reads 5_3_fillcell.odb and writes 5_route.odb and 5_route.sdc, which
# the final stage reads, so a rerun starts again from the routed database.
run-eco:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

run-final:
	$(ORFS) do-finish

run-gds:
	$(ORFS) do-gds

# checks
CHECK_DEF ?= $(RESULTS)/3_place.def

CHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
CHECK_AFTER ?= $(STAMPS)/place
# outline targets of the check, release 1.0's unless the part is named
CHECK_PART ?= release

check-floorplan: $(CHECK_AFTER)
	rm -f $(OBJECTS)/vars.*
	$(ORFS) vars
	CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_NETLIST=$(abspath $(CHECK_NETLIST)) CHECK_PART=$(CHECK_PART) \
		FLOW_VARS=$(abspath $(OBJECTS)/vars.tcl) \
		$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl

early: $(STAMPS)/place
	signoff run $(FLOW_SIGNOFF) --early $(RESULTS)/3_place.def

# pictures
PICTURE_DEF ?= $(RESULTS)/3_place.def

picture: $(STAMPS)/place
	rm -f $(OBJECTS)/vars.*
	$(ORFS) vars
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) \
		PICTURE_FILE=$(abspath $(PICTURES)/$(basename $(notdir $(PICTURE_DEF))).png) \
		FLOW_VARS=$(abspath $(OBJECTS)/vars.tcl) \
		openroad -exit -no_init -no_splash flow/picture.tcl

clean:
	rm -rf $(FLOW_DIR)

# every landing
.PHONY: ci
ci:
	scripts/ci.sh

# whole build and sign-off
.PHONY: all signoff
all: gds
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(RESULTS)/6_final.def

SIGNOFF_FLAGS ?=

# release 1.0, the change after it, the speed grade, the power-recovered part,
# the register-gated part, its metal-only change and the compact part, each
# with the project's own checks
signoff: all views eco-views grade-views low-power-views gated-views saturate-views compact-views
	status=0; \
	signoff run signoff/binner.toml $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/binner_$(ECO).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run $(GRADE_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	signoff run signoff/binner_low_power.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory low-power-own-checks || status=1; \
	signoff run signoff/binner_gated.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory gated-own-checks || status=1; \
	signoff run signoff/binner_saturate.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory saturate-own-checks || status=1; \
	signoff run signoff/binner_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status
include scripts/checks.mk
include scripts/views.mk
include scripts/eco.mk
include scripts/implementation.mk
include scripts/metal_eco.mk
include scripts/saturate_tests.mk
include scripts/compact_tests.mk
include scripts/random_start.mk
include scripts/grade.mk

# every layout's standard-cell power with each arc's internal energy counted
# once, after make signoff (scripts/checks.mk, power-one-rail)
.PHONY: power-one-rail-all
power-one-rail-all:
	status=0; \
	for goal in power-one-rail eco-power-one-rail grade-power-one-rail low-power-power-one-rail \
	  gated-power-one-rail saturate-power-one-rail compact-power-one-rail; do \
	  $(MAKE) --no-print-directory $$goal || status=1; \
	done; \
	exit $$status
