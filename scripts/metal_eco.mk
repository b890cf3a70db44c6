# metal-only change of the register-gated part (release 1.5)
# The saturating counters are the register-gated copy with the patches of
# eco/saturate, synthesized with release 1.4's settings as the reference
# netlist (scripts/implementation.mk, IMPL=saturate), and made in the layout on
# release 1.4's routed database by moving pins onto spare cells alone: the
# base layers stay, and only the wiring of the changed nets is drawn again, in
# the layers up to METAL_ECO_TOP_LAYER (flow/binner_saturate.mk).
METAL_START := eco/$(METAL_ECO)/start.sha256
METAL_LIST := eco/$(METAL_ECO)/metal.txt
METAL_CONFIG := flow/$(METAL_NAME).mk
METAL_BASE := build/binner_gated/flow
METAL_FLOW := build/$(METAL_NAME)/flow
METAL_RESULTS := $(METAL_FLOW)/results
METAL_STAMPS := $(METAL_FLOW)/metal_stamps

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(METAL_CONFIG)) \
	WORK_HOME=$(abspath $(METAL_FLOW)) \
	RESULTS_DIR=$(abspath $(METAL_RESULTS)) \
	OBJECTS_DIR=$(abspath $(METAL_FLOW)/objects) \
	REPORTS_DIR=$(abspath $(METAL_FLOW)/reports) \
	LOG_DIR=$(abspath $(METAL_FLOW)/logs) \
	FLOW_NETLIST=$(abspath build/$(METAL_NAME)/synth/binner.v) \
	FLOW_SDC=$(abspath build/$(METAL_NAME)/binner.sdc) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# stages, each redone when its inputs' content changes (as in the Makefile)
define metal_stage
$(METAL_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(OPENROAD_EXE)'; } > $$@.new
	@if cmp -s $$@.new $$@ && [ -e $(3) ]; then rm $$@.new; \
	else echo "metal $(1): inputs changed"; $(MAKE) --no-print-directory metal-run-$(1) && mv $$@.new $$@; fi
endef

$(eval $(call metal_stage,start,$(METAL_BASE)/stamps/gds $(METAL_START),$(METAL_RESULTS)/5_0_start.odb))
$(eval $(call metal_stage,patch,$(METAL_STAMPS)/start $(METAL_LIST) $(METAL_CONFIG) flow/metal_patch.tcl,$(METAL_RESULTS)/5_1_patch.odb))
$(eval $(call metal_stage,route,$(METAL_STAMPS)/patch flow/metal_route.tcl,$(METAL_RESULTS)/5_2_route.def))
$(eval $(call metal_stage,load,$(METAL_STAMPS)/route scripts/def_splice.py flow/metal_load.tcl flow/eco_check.tcl,$(METAL_RESULTS)/6_1_fill.odb))
$(eval $(call metal_stage,final,$(METAL_STAMPS)/load flow/final_report.tcl,$(METAL_RESULTS)/6_final.def))
$(eval $(call metal_stage,gds,$(METAL_STAMPS)/final,$(METAL_RESULTS)/6_final.gds))

.PHONY: metal-layout metal-run-start metal-run-patch metal-run-route metal-run-load metal-run-final metal-run-gds

# the release's layout is made first (from the frozen sources, or found as it is)
metal-layout:
	$(MAKE) --no-print-directory gated-layout
	$(MAKE) --no-print-directory $(METAL_STAMPS)/gds

metal-run-start:
	sha256sum $(METAL_BASE)/results/6_final.def | cut -d' ' -f1 | cmp -s - $(METAL_START) \
	  || { echo "FAIL metal: $(METAL_BASE)/results/6_final.def is not release 1.4's routed database"; exit 1; }
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE)/results/6_final.odb $(METAL_RESULTS)/5_0_start.odb
	cp $(METAL_BASE)/results/6_final.sdc $(METAL_RESULTS)/5_0_start.sdc

metal-run-patch:
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_patch.tcl) RUN_LOG_NAME_STEM=5_1_metal_patch

metal-run-route:
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=5_2_metal_route

metal-run-load:
	python3 scripts/def_splice.py $(METAL_RESULTS)/5_1_patch.def $(METAL_RESULTS)/5_2_route.def \
	  $(METAL_RESULTS)/5_1_patch_nets.txt $(METAL_RESULTS)/5_3_route.def
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_load.tcl) RUN_LOG_NAME_STEM=5_3_metal_load
	cp $(METAL_RESULTS)/5_0_start.sdc $(METAL_RESULTS)/6_1_fill.sdc

metal-run-final:
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report

metal-run-gds:
	$(METAL_ORFS) do-gds

# picture of the change, with 6 um around it: the used spares (green) and the
# changed nets (yellow) over release 1.4's wiring in grey, each spare group
# labelled. The 640-pixel copy is that of doc/images
METAL_PICTURES := build/$(METAL_NAME)/pictures

.PHONY: metal-picture
metal-picture: $(METAL_STAMPS)/gds
	rm -f $(METAL_FLOW)/objects/vars.*
	$(METAL_ORFS) vars
	mkdir -p $(METAL_PICTURES)
	awk '{print $$1}' $(METAL_RESULTS)/5_1_patch_spares.txt | grep -v '^#' > $(METAL_PICTURES)/spares.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(METAL_RESULTS)/6_final.def) \
		PICTURE_FILE=$(abspath $(METAL_PICTURES)/change.png) PICTURE_HIGHLIGHT="$$(cat $(METAL_PICTURES)/spares.txt)" \
		PICTURE_NETS=$(abspath $(METAL_RESULTS)/5_1_patch_nets.txt) PICTURE_ZOOM=6 \
		FLOW_VARS=$(abspath $(METAL_FLOW)/objects/vars.tcl) \
		openroad -exit -no_init -no_splash flow/picture.tcl
	convert $(METAL_PICTURES)/change.png -resize 640x -colors 256 $(METAL_PICTURES)/change_640.png

# mask table of the release notes: each GDS layer that differs from the
# release's, with its shapes removed and added (a figure, not a check)
METAL_MASKS := build/$(METAL_NAME)/masks.rst

.PHONY: metal-masks
metal-masks: $(METAL_STAMPS)/gds
	$(or $(PYTHON_EXE),python3) scripts/mask_table.py $(METAL_BASE)/results/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --rst > $(METAL_MASKS).part
	mv $(METAL_MASKS).part $(METAL_MASKS)
	cat $(METAL_MASKS)
