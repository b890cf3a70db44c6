VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

VIEWS_VARS := $(VIEWS_DIR)/vars.tcl
VIEWS_RC := $(VIEWS_DIR)/rc/binner.spef
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model_sdc/func.sdc

VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VIEWS_VARS) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_RC) \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

VIEWS_HANDED := $(VIEWS_DIR)/binner.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/binner_$(corner).lib)
VIEWS := $(VIEWS_DIR)/binner.gds $(VIEWS_DIR)/binner.lef $(VIEWS_DIR)/binner.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/binner_$(corner).spef $(VIEWS_DIR)/binner_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/binner_$(mode).sdc)

.PHONY: views views-commit check-views model-changes

views: $(VIEWS)
	@ls -l $(VIEWS)

# flow settings
$(VIEWS_VARS): flow/config.mk
	rm -f $(OBJECTS)/vars.*
	$(ORFS) vars
	mkdir -p $(@D)
	cp $(OBJECTS)/vars.tcl $@

# layout
# The kit has no layout for either SRAM, so their cells in the GDS are empty.
$(VIEWS_DIR)/binner.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/binner.lef $(VIEWS_DIR)/binner.v &: $(VIEWS_ODB) $(VIEWS_VARS) flow/views_layout.tcl
	$(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_DIR)/layout.log 2>&1 || { tail -20 $(VIEWS_DIR)/layout.log; exit 1; }
	grep FLW-0930 $(VIEWS_DIR)/layout.log

# parasitics, the same at every corner
$(VIEWS_RC): $(VIEWS_ODB) $(VIEWS_VARS) flow/views_extract.tcl
	mkdir -p $(@D)
	$(VIEWS_OPENROAD) flow/views_extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/extract.log; exit 1; }

$(VIEWS_DIR)/binner_%.spef: $(VIEWS_RC)
	cp $< $@

# constraints of each mode, resolved
$(VIEWS_DIR)/binner_%.sdc: constraints/%.sdc constraints/binner.sdc $(VIEWS_ODB) $(VIEWS_RC) flow/views_sdc.tcl
	VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# timing models, one corner a session
# The functional constraints lose their driving cells, because the model would
# carry the clock driver's delay in every arc.
$(VIEWS_MODEL_SDC): constraints/func.sdc constraints/binner.sdc
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' constraints/binner.sdc > $(@D)/binner.sdc
	cp constraints/func.sdc $@

# VIEWS_PORT_TABLES = 1 has the timer give the setup and hold tables of the
# input ports whose paths run through an arc between two outputs of one cell,
# which the model writer leaves out (flow/views_timing.tcl). The parts released
# before the compact part's models of release 1.8 keep the writer's tables.
VIEWS_PORT_TABLES ?= 0

$(VIEWS_DIR)/binner_%.lib: $(VIEWS_ODB) $(VIEWS_RC) $(VIEWS_MODEL_SDC) flow/views_timing.tcl scripts/model_tables.py
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_PORT_TABLES=$(VIEWS_PORT_TABLES) \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl \
	  > $(VIEWS_DIR)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

# committed copies of the abstract and the timing models
views-commit: $(VIEWS_HANDED)
	mkdir -p views
	cp $^ views/

# model and abstract against the routed block
# Every port is timed at each corner through the routed block with its
# parasitics and through the committed model alone, under the same boundary
# conditions, and the abstract is held to the layout's outline, keep-out and pins.
VIEWS_CHECK_FROM ?= views
VIEWS_CHECK_LEF ?= $(VIEWS_CHECK_FROM)/binner.lef
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_CHECK_RUN = FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VIEWS_VARS) CHECK_DIR=$(VIEWS_CHECK_DIR) \
	CHECK_ODB=$(VIEWS_ODB) CHECK_SDC=$(VIEWS_DIR)/binner_func.sdc \
	timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

check-views: $(VIEWS_VARS) $(VIEWS_DIR)/binner_func.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/binner_$(corner).spef)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(VIEWS_CHECK_RUN) scripts/check_views_layout.tcl > $(VIEWS_CHECK_DIR)/layout.log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK_DIR)/layout.log; status=1; }; \
	for corner in $(VIEWS_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_SIDE=block CHECK_SPEF=$(VIEWS_DIR)/binner_$$corner.spef \
	    $(VIEWS_CHECK_RUN) scripts/check_views_sta.tcl > $(VIEWS_CHECK_DIR)/$$corner.block.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/$$corner.block.log; status=1; }; \
	  CHECK_CORNER=$$corner CHECK_SIDE=model CHECK_LIB=$(VIEWS_CHECK_FROM)/binner_$$corner.lib \
	    $(VIEWS_CHECK_RUN) scripts/check_views_sta.tcl > $(VIEWS_CHECK_DIR)/$$corner.model.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/$$corner.model.log; status=1; }; \
	done; \
	python3 scripts/check_views.py $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_FROM)/binner_%.lib \
	  $(VIEWS_CHECK_DIR) $(VIEWS_CORNERS) || status=1; \
	exit $$status

# port timing of two sets of committed models, for the release notes
MODEL_CHANGES_FROM ?= views
MODEL_CHANGES_TO ?= views/chunk_wait
MODEL_CHANGES_TITLE ?= Port timing changes from release 1.0 to 1.1
MODEL_CHANGES_OUT ?= build/docs/model_changes.rst

model-changes: $(MODEL_CHANGES_OUT)

$(MODEL_CHANGES_OUT): scripts/model_changes.py \
  $(foreach corner,$(VIEWS_CORNERS),$(MODEL_CHANGES_FROM)/binner_$(corner).lib $(MODEL_CHANGES_TO)/binner_$(corner).lib)
	mkdir -p $(@D)
	python3 scripts/model_changes.py $(MODEL_CHANGES_FROM) $(MODEL_CHANGES_TO) \
	  --title "$(MODEL_CHANGES_TITLE)" > $@.tmp
	mv $@.tmp $@
