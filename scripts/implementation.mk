# implementations of release 1.1's function
# An implementation is release 1.1's function, the patched copy that
# scripts/eco.mk makes, synthesized and laid out afresh in a build folder of
# its own: the 1,100 MHz grade (binner_1100), the power-recovered part at
# 1.0 GHz (binner_low_power) and the register-gated part (binner_gated), whose
# copy carries the gating patch too. Each runs the same flow, constraints and
# checks as release 1.0; only the periods, the flow configuration that states
# what differs, the copy and the folders change (specification, sections Speed
# grade of 1,100 MHz, Power-recovered part and Register-gated part). The rules
# below run for the one that IMPL names: make grade-layout, for instance, is
# make impl-layout IMPL=1100.
IMPLEMENTATIONS := 1100 low_power gated saturate compact

# the register-gated copy: release 1.1's copy with the patches of eco/gated
# applied after the chunk-wait patch, remade whenever either changes
GATED_DIR := build/eco/gated
GATED_SRC := $(GATED_DIR)/src
GATED_PATCHES := $(sort $(wildcard eco/gated/*.patch))

.PHONY: gated-src
gated-src: $(GATED_SRC)/design.json

$(GATED_SRC)/design.json: $(ECO_SRC)/design.json $(GATED_PATCHES) scripts/eco_design.py
	rm -rf $(GATED_SRC)
	mkdir -p $(GATED_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GATED_SRC)/
	for patch in $(GATED_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GATED_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(GATED_SRC) > $@.part
	mv $@.part $@

# the saturating copy of release 1.5: the register-gated copy with the patches
# of eco/saturate after its own; its layout is a metal-only change of the
# register-gated part's (scripts/metal_eco.mk)
METAL_ECO := saturate
METAL_NAME := binner_$(METAL_ECO)
METAL_COPY := build/eco/$(METAL_ECO)
METAL_SRC := $(METAL_COPY)/src
METAL_PATCHES := $(sort $(wildcard eco/$(METAL_ECO)/*.patch))

.PHONY: metal-src
metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(GATED_SRC)/design.json $(METAL_PATCHES) scripts/eco_design.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_SRC)/model $(GATED_SRC)/tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(METAL_SRC) > $@.part
	mv $@.part $@

# the compact part's copy: the saturating copy with the patches of eco/compact,
# which keep intake shut for an access that waits for the automatic clear
COMPACT_COPY := build/eco/compact
COMPACT_SRC := $(COMPACT_COPY)/src
COMPACT_PATCHES := $(sort $(wildcard eco/compact/*.patch))

.PHONY: compact-src
compact-src: $(COMPACT_SRC)/design.json

$(COMPACT_SRC)/design.json: $(METAL_SRC)/design.json $(COMPACT_PATCHES) scripts/eco_design.py
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(COMPACT_SRC) > $@.part
	mv $@.part $@

# bench of the register-gated copy at 1.0 ns, and its hold assertions, each
# seen to fail on a copy whose gate's enable is tied low (scripts/gate_held.py)
.PHONY: gated-bench gated-held gated-lockstep
gated-bench: $(GATED_SRC)/design.json
	DESIGN=$< BENCH_WORK=$(GATED_DIR)/tb/verilator tb/run.sh verilator

# the gated copy and release 1.1's side by side on random traffic and resets,
# every output port compared in every cycle
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
gated-lockstep: $(GATED_SRC)/design.json $(ECO_SRC)/design.json
	CYCLES=$(LOCKSTEP_CYCLES) tests/lockstep/run.sh $(GATED_SRC) $(ECO_SRC) $(GATED_DIR)/lockstep $(LOCKSTEP_SEEDS)

# Every gate instance of the patched synthesis that the power-recovered part's
# lacks must fail its own assertion; the event counters' upper bits carry in
# the block's bench only for some counters, so their unit bench runs too.
gated-held: $(GATED_SRC)/design.json
	$(MAKE) --no-print-directory gated-synth low-power-synth
	python3 scripts/gate_held.py $< $(GATED_DIR)/held $(GATED_PATCHES) --jobs 4 \
	  --netlists build/binner_gated/synth/binner.v build/binner_low_power/synth/binner.v \
	  --unit rtl/event_counter.sv=tests/unit/counter

# the copy each implementation builds
COPY.1100 := $(ECO_SRC)
COPY.low_power := $(ECO_SRC)
COPY.gated := $(GATED_SRC)
COPY.saturate := $(METAL_SRC)
COPY.compact := $(COMPACT_SRC)

# periods in ps, the Tcl variables that constraints/binner.sdc reads (each
# sign-off configuration gives its func mode the same values), the same in ns
# for the bench and the power runs, and the bench's clock
SDC_VARS.1100 := core_period 909 axi_period 1818
CLOCKS.1100 := clk=0.909 axi_clk=1.818
BENCH_PERIOD.1100 := +period_ns=0.909
SDC_VARS.low_power := core_period 1000 axi_period 2000
CLOCKS.low_power := clk=1.0 axi_clk=2.0
BENCH_PERIOD.low_power :=
SDC_VARS.gated := $(SDC_VARS.low_power)
CLOCKS.gated := $(CLOCKS.low_power)
BENCH_PERIOD.gated :=
SDC_VARS.saturate := $(SDC_VARS.gated)
CLOCKS.saturate := $(CLOCKS.gated)
BENCH_PERIOD.saturate :=
SDC_VARS.compact := $(SDC_VARS.gated) sram_checks 1
CLOCKS.compact := $(CLOCKS.gated)
BENCH_PERIOD.compact :=
# flow files that an implementation's configuration adds, and the limits of
# the own power check beyond the ratios (scripts/power_ratios.py)
MORE_INPUTS.1100 := flow/pins_release.tcl views/binner.lef
MORE_INPUTS.low_power := flow/pins_release.tcl views/binner.lef flow/low_power_place.tcl flow/low_power_cts.tcl \
  flow/power_test.tcl tools/power_test.tcl
MORE_INPUTS.gated := $(MORE_INPUTS.low_power) flow/binner_low_power.mk flow/spare_cells.tcl \
  flow/spare_fixed.tcl flow/spare_regions.tcl
MORE_INPUTS.compact := $(MORE_INPUTS.gated) flow/binner_gated.mk flow/compact_macros.tcl flow/compact_sides.tcl \
  flow/compact_place.tcl flow/compact_pins.tcl flow/compact_band.tcl flow/compact_floorplan.tcl flow/compact_pdn.tcl
# what else the flow is given: the hold repair options of every implementation
# after release 1.0, and the pricing of power
MORE_ARGS.1100 := ECO_HOLD_TCL=$(ECO_HOLD_HOOK)
MORE_ARGS.low_power := ECO_HOLD_TCL=$(ECO_HOLD_HOOK) POWER_TEST_TCL=$(POWER_TEST_HOOK) \
  POWER_TEST_VCD=$(abspath build/binner_low_power/activity/workload.vcd)
MORE_ARGS.gated := ECO_HOLD_TCL=$(ECO_HOLD_HOOK) POWER_TEST_TCL=$(POWER_TEST_HOOK) \
  POWER_TEST_VCD=$(abspath build/binner_gated/activity/workload.vcd)
MORE_ARGS.compact := ECO_HOLD_TCL=$(ECO_HOLD_HOOK) POWER_TEST_TCL=$(POWER_TEST_HOOK) \
  POWER_TEST_VCD=$(abspath build/binner_compact/activity/workload.vcd)
# a dump of the ports on the workload that the layout prices power by (below)
ACTIVITY.1100 :=
ACTIVITY.low_power := build/binner_low_power/activity/workload.vcd
ACTIVITY.gated := build/binner_gated/activity/workload.vcd
ACTIVITY.saturate := build/binner_saturate/activity/workload.vcd
ACTIVITY.compact := build/binner_compact/activity/workload.vcd
POWER_LIMITS.1100 :=
POWER_LIMITS.low_power := --max-cells workload=9.9 --max-cells idle=1.15
POWER_LIMITS.gated := --max-cells workload=9.9 --max-cells idle=1.0
POWER_LIMITS.saturate := $(POWER_LIMITS.gated)
# the compact part: full load at most release 1.4's, on the same count
POWER_LIMITS.compact := --max-cells workload=10.508
# an implementation that is not laid out afresh but made on another's routed
# database names the goal that makes its layout (scripts/metal_eco.mk)
LAYOUT.saturate := metal-layout
DONE.saturate = $(METAL_STAMPS)/gds
# the abstract that an implementation's must equal: release 1.0's for a part
# that drops into its slot, the part's own committed one for the compact part
ABSTRACT.compact := views/binner_compact/binner.lef
# the timing models whose check tables the timer gives for the ports that
# reach an arc between two outputs of one cell (scripts/views.mk)
VIEWS_PORT_TABLES.compact := 1
# the outline that the floorplan check holds a part to (flow/check_floorplan.tcl)
CHECK_PART.compact := compact
# own checks that an implementation adds: the compact part runs the bench from
# random starts on its copy
MORE_CHECKS.compact := compact-random-start

# the implementations' own targets
grade-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) impl-$* IMPL=1100

low-power-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) impl-$* IMPL=low_power

gated-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) impl-$* IMPL=gated

saturate-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) impl-$* IMPL=saturate

compact-%:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) impl-$* IMPL=compact

ifneq ($(filter $(IMPL),$(IMPLEMENTATIONS)),)
IMPL_NAME := binner_$(IMPL)
IMPL_DIR := build/$(IMPL_NAME)
IMPL_CONFIG := flow/$(IMPL_NAME).mk
IMPL_SIGNOFF := signoff/$(IMPL_NAME).toml
IMPL_SDC_VARS := $(SDC_VARS.$(IMPL))
IMPL_CLOCKS := $(CLOCKS.$(IMPL))
IMPL_BENCH_PERIOD := $(BENCH_PERIOD.$(IMPL))
IMPL_MORE_INPUTS := $(MORE_INPUTS.$(IMPL))
IMPL_MORE_ARGS := $(MORE_ARGS.$(IMPL))
IMPL_ACTIVITY := $(ACTIVITY.$(IMPL))
IMPL_POWER_LIMITS := $(POWER_LIMITS.$(IMPL))
IMPL_COPY := $(COPY.$(IMPL))
IMPL_DONE = $(or $(DONE.$(IMPL)),$(IMPL_DIR)/flow/stamps/gds)
IMPL_ABSTRACT := $(or $(ABSTRACT.$(IMPL)),views/binner.lef)
IMPL_CHECK_PART := $(or $(CHECK_PART.$(IMPL)),release)

IMPL_SYNTH := $(IMPL_DIR)/synth/binner.v
IMPL_SDC := $(IMPL_DIR)/binner.sdc
IMPL_DESIGN := $(IMPL_DIR)/design.json
IMPL_RESULTS := $(IMPL_DIR)/flow/results
IMPL_STAMPS := $(IMPL_DIR)/flow/stamps
IMPL_VIEWS := $(IMPL_DIR)/views
IMPL_VIEWS_COMMITTED := views/$(IMPL_NAME)

.PHONY: impl-power-one-rail impl-design impl-synth impl-layout impl-place impl-grt impl-early impl-check-floorplan \
	impl-views impl-views-commit impl-abstract impl-own-checks impl-picture impl-signoff

# design description: the patched copy's, at the implementation's clocks
impl-design: $(IMPL_DESIGN)

$(IMPL_DESIGN): $(IMPL_COPY)/design.json scripts/grade_design.py scripts/implementation.mk
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(IMPL_CONFIG) $(IMPL_CLOCKS) > $@.part
	mv $@.part $@

# the layout's constraints: the periods, then the one set of constraints
# The file is rewritten only when its text changes, so that the stamps and
# synthesis see a new date only for new periods.
$(IMPL_SDC): constraints/binner.sdc scripts/implementation.mk
	mkdir -p $(@D)
	{ echo "# Generated by make (scripts/implementation.mk): the periods of $(IMPL_NAME), then the block's constraints"; \
	  printf 'set %s %s\n' $(IMPL_SDC_VARS); \
	  echo "source $(abspath constraints/binner.sdc)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# activity of the ports on the workload
# The bench runs test=workload on the patched copy's RTL at the implementation's
# clock and dumps the block's top level, as the own power check does on the
# netlist, from registers that start at 0; the dump passes only if the bench
# does, assertions included. Its content is the same for
# the same sources, so the layout's stamps see a new dump only for a new run.
$(IMPL_DIR)/activity/workload.vcd: $(IMPL_DESIGN) scripts/bench_files.py scripts/power_dump.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/bench_files.py $< > $(@D)/files.f
	$(GATE_SIM) $(@D)/obj power_dump --trace --trace-underscore --trace-depth 3 -f $(@D)/files.f scripts/power_dump.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(@D)/obj/power_dump +test=workload $(IMPL_BENCH_PERIOD) +vcd=$@.part \
	  > $(@D)/workload.log 2>&1 || { tail -20 $(@D)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/workload.log || { echo "FAIL activity: the bench fails on the RTL"; exit 1; }
	mv $@.part $@

# synthesis of the patched copy at the implementation's clock
impl-synth: $(IMPL_DIR)/synth.done

$(IMPL_DIR)/synth.done: $(IMPL_COPY)/design.json $(IMPL_SDC) constraints/binner.sdc tools/synth.tcl
	$(MAKE) --no-print-directory $(IMPL_SYNTH) SYNTH_DIR=$(IMPL_DIR)/synth SYNTH_SDC_VARS="$(IMPL_SDC_VARS)" \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)"
	touch $@

# the flow in the implementation's folder, with its configuration
IMPL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	FLOW_DIR=$(IMPL_DIR)/flow FLOW_NETLIST=$(IMPL_SYNTH) FLOW_SDC=$(IMPL_SDC) \
	FLOW_CONFIG=$(IMPL_CONFIG) FLOW_MORE_INPUTS="constraints/binner.sdc $(IMPL_CONFIG) $(IMPL_MORE_INPUTS) $(IMPL_ACTIVITY)" \
	FLOW_MORE_ARGS="$(IMPL_MORE_ARGS)" FLOW_SIGNOFF=$(IMPL_SIGNOFF) \
	SDC_VARS="$(IMPL_SDC_VARS)" CHECK_PART=$(IMPL_CHECK_PART)

impl-layout: impl-synth $(IMPL_DESIGN) $(IMPL_ACTIVITY)
	$(if $(LAYOUT.$(IMPL)),$(MAKE) --no-print-directory $(LAYOUT.$(IMPL)),$(IMPL_MAKE) all)

impl-place: impl-synth $(IMPL_ACTIVITY)
	$(IMPL_MAKE) place

impl-grt: impl-synth $(IMPL_ACTIVITY)
	$(IMPL_MAKE) grt

impl-early: impl-place $(IMPL_DESIGN)
	$(IMPL_MAKE) early

impl-check-floorplan: impl-place
	$(IMPL_MAKE) check-floorplan CHECK_NETLIST=$(IMPL_RESULTS)/1_2_yosys.v

# views: the abstract must equal release 1.0's, and the timing models are
# committed in a folder of the implementation
IMPL_VIEWS_MAKE = $(IMPL_MAKE) VIEWS_ODB=$(IMPL_RESULTS)/6_final.odb VIEWS_DIR=$(IMPL_VIEWS) \
	VIEWS_PORT_TABLES=$(or $(VIEWS_PORT_TABLES.$(IMPL)),0) \
	VIEWS_CHECK_FROM=$(IMPL_VIEWS_COMMITTED) VIEWS_CHECK_LEF=$(IMPL_ABSTRACT)

impl-views: impl-layout
	$(IMPL_VIEWS_MAKE) views
	$(MAKE) --no-print-directory impl-abstract

impl-abstract:
	@if cmp -s $(IMPL_VIEWS)/binner.lef $(IMPL_ABSTRACT); then \
	  echo "PASS abstract of $(IMPL_NAME): $(IMPL_VIEWS)/binner.lef equals the committed $(IMPL_ABSTRACT)"; \
	else \
	  diff $(IMPL_ABSTRACT) $(IMPL_VIEWS)/binner.lef | head -20; \
	  echo "FAIL abstract of $(IMPL_NAME): it differs from the committed $(IMPL_ABSTRACT)"; exit 1; \
	fi

impl-views-commit: impl-views
	mkdir -p $(IMPL_VIEWS_COMMITTED)
	cp $(foreach corner,$(VIEWS_CORNERS),$(IMPL_VIEWS)/binner_$(corner).lib) $(IMPL_VIEWS_COMMITTED)/
	$(if $(ABSTRACT.$(IMPL)),cp $(IMPL_VIEWS)/binner.lef $(IMPL_ABSTRACT))

# own checks on the implementation's layout, with the bench and power runs at its clock
impl-own-checks: impl-layout $(IMPL_DESIGN)
	$(IMPL_VIEWS_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) impl-abstract $(MORE_CHECKS.$(IMPL))" \
	  CHECKS_DIR=$(IMPL_DIR)/checks CHECKS_RESULTS=$(IMPL_RESULTS) CHECKS_DESIGN=$(IMPL_DESIGN) \
	  BENCH_DIR=$(IMPL_COPY)/tb XPROP_NETLIST=$(IMPL_SYNTH) POWER_PLUSARGS=$(IMPL_BENCH_PERIOD) POWER_LIMITS="$(IMPL_POWER_LIMITS)" \
	  CHECK_DEF=$(IMPL_RESULTS)/6_final.def CHECK_NETLIST=$(IMPL_SYNTH) CHECK_AFTER=$(IMPL_DONE)

# power of the implementation's layout by class, as the own power check runs it
impl-power-split: impl-layout $(IMPL_DESIGN)
	$(IMPL_VIEWS_MAKE) power-split CHECKS_DIR=$(IMPL_DIR)/checks CHECKS_RESULTS=$(IMPL_RESULTS) \
	  CHECKS_DESIGN=$(IMPL_DESIGN) BENCH_DIR=$(IMPL_COPY)/tb POWER_PLUSARGS=$(IMPL_BENCH_PERIOD)

# the same runs with each arc's internal energy counted once (scripts/checks.mk)
impl-power-one-rail: impl-layout $(IMPL_DESIGN)
	$(IMPL_VIEWS_MAKE) power-one-rail CHECKS_DIR=$(IMPL_DIR)/checks CHECKS_RESULTS=$(IMPL_RESULTS) \
	  CHECKS_DESIGN=$(IMPL_DESIGN) BENCH_DIR=$(IMPL_COPY)/tb POWER_PLUSARGS=$(IMPL_BENCH_PERIOD)

# picture of the implementation's layout; the 640-pixel copy is that of doc/images
impl-picture: impl-layout
	$(IMPL_MAKE) picture PICTURE_DEF=$(IMPL_RESULTS)/6_final.def
	convert $(IMPL_DIR)/flow/pictures/6_final.png -resize 640x -colors 256 $(IMPL_DIR)/flow/pictures/6_final_640.png

# picture of the implementation's placement, for judging a floorplan
impl-place-picture: impl-place
	$(IMPL_MAKE) picture PICTURE_DEF=$(IMPL_RESULTS)/3_place.def
	convert $(IMPL_DIR)/flow/pictures/3_place.png -resize 640x -colors 256 $(IMPL_DIR)/flow/pictures/3_place_640.png

# the clock tree by class: the tree above the gates, the gates and the trees
# below them in three colours over the dimmed layout, with a caption beside it
impl-clock-picture: impl-layout
	$(IMPL_MAKE) picture PICTURE_DEF=$(IMPL_RESULTS)/6_final.def PICTURE_CLOCK=1 PICTURES=$(IMPL_DIR)/flow/pictures/clock
	convert $(IMPL_DIR)/flow/pictures/clock/6_final.png -resize 640x -colors 256 $(IMPL_DIR)/flow/pictures/clock/6_final_640.png

# sign-off of the implementation alone
impl-signoff: impl-views $(IMPL_DESIGN)
	status=0; \
	signoff run $(IMPL_SIGNOFF) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory impl-own-checks || status=1; \
	exit $$status
endif
