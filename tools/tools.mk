GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# hold repair options of the timing ECO stage, given to every change after
# release 1.0, whose own layout was built without them
ECO_HOLD_HOOK := $(abspath tools/eco_hold.tcl)

# power-aware placement and repair of the power-recovered part
POWER_TEST_HOOK := $(abspath tools/power_test.tcl)

SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
LANES ?=

RTL_FILES ?= rtl/binner_pkg.sv $(filter-out rtl/binner_pkg.sv,$(wildcard rtl/*.sv))

# libraries, slow corner with LVT first
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS ?= $(ASAP7_DIR)/lib/NLDM/fakeram7_64x28.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_MACRO_LEFS ?= $(ASAP7_DIR)/lef/fakeram7_64x28.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/binner.v
SYNTH_SDC := constraints/binner.sdc
SYNTH_SDC_VARS ?=

$(SYNTH_NETLIST): export SYNTH_TOP := binner
$(SYNTH_NETLIST): export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_NETLIST): export SYNTH_SDC := $(SYNTH_SDC)
$(SYNTH_NETLIST): export SYNTH_SDC_VARS := $(SYNTH_SDC_VARS)
$(SYNTH_NETLIST): export SYNTH_THREADS := $(SYNTH_THREADS)
$(SYNTH_NETLIST): export SYNTH_LIBS := $(SYNTH_LIBS)
$(SYNTH_NETLIST): export SYNTH_MACRO_LIBS := $(SYNTH_MACRO_LIBS)
$(SYNTH_NETLIST): export SYNTH_MACRO_LEFS := $(SYNTH_MACRO_LEFS)
$(SYNTH_NETLIST): export RTL_FILES := $(RTL_FILES)
$(SYNTH_NETLIST): export LANES := $(LANES)
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# equivalence, by default of the synthesized netlist
# The scan outputs come off both sides and scan_en is held low, so the
# stitched netlist of the layout can be proved with the same job.
EQ_DIR := build/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top binner $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) $(if $(LANES),-G LANES=$(LANES)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/eqcheck/drop_port.py binner scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	{ cat tools/eqcheck/binner.yaml; echo "threads: $(EQ_THREADS)"; echo "liberty_files: [$(EQ_LIBERTY)]"; } > $(EQ_DIR)/binner.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config binner.yaml

.PHONY: synth eqcheck equivalence
equivalence: eqcheck
synth: $(SYNTH_NETLIST)
