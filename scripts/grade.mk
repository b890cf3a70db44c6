# the 1,100 MHz grade
# Its rules are those of every implementation (scripts/implementation.mk,
# make grade-layout and the like); here are the grade's names and the reports
# that compare it with release 1.1.
GRADE := 1100
GRADE_NAME := binner_$(GRADE)
GRADE_SIGNOFF := signoff/$(GRADE_NAME).toml
GRADE_VIEWS_COMMITTED := views/$(GRADE_NAME)

# setup endpoints by class at SS, the table of the specification's section
# What release 1.1 needs at 0.909 ns: release 1.1's sign-off read at the
# grade's period, and the grade's (BEFORE_RUN and AFTER_RUN name the runs of the two folders)
GRADE_CLASSES_BEFORE ?= build/signoff/binner_$(ECO)
GRADE_CLASSES_AFTER ?= build/signoff/$(GRADE_NAME)
GRADE_CLASSES_TABLE ?= doc/grade_classes.rst

.PHONY: grade-classes
grade-classes:
	@test -n "$(BEFORE_RUN)" -a -n "$(AFTER_RUN)" || { echo "give BEFORE_RUN and AFTER_RUN, the runs of the two sign-off folders"; exit 1; }
	python3 scripts/slack_classes.py \
	  "release 1.1 ($(BEFORE_RUN), less 91 ps)=$(GRADE_CLASSES_BEFORE)/timing/func/SS/sta.tsv:91" \
	  "grade ($(AFTER_RUN))=$(GRADE_CLASSES_AFTER)/timing/func/SS/sta.tsv:0" \
	  --under 0 --title "Setup endpoints at SS below 0 ps, by class" > $(GRADE_CLASSES_TABLE).part
	mv $(GRADE_CLASSES_TABLE).part $(GRADE_CLASSES_TABLE)

# port timing of the grade's and the power-recovered part's models against
# release 1.1's, of release 1.1's against 1.0's and of the register-gated
# part's against release 1.3's, and so on for each later part, for the release
# notes
.PHONY: release-model-changes
release-model-changes:
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views MODEL_CHANGES_TO=views/$(ECO) \
	  MODEL_CHANGES_TITLE="Release 1.1 against release 1.0" MODEL_CHANGES_OUT=doc/model_changes_11.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views/$(ECO) MODEL_CHANGES_TO=$(GRADE_VIEWS_COMMITTED) \
	  MODEL_CHANGES_TITLE="The 1,100 MHz grade against release 1.1" MODEL_CHANGES_OUT=doc/model_changes_12.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views/$(ECO) MODEL_CHANGES_TO=views/binner_low_power \
	  MODEL_CHANGES_TITLE="The power-recovered part against release 1.1" MODEL_CHANGES_OUT=doc/model_changes_13.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views/binner_low_power MODEL_CHANGES_TO=views/binner_gated \
	  MODEL_CHANGES_TITLE="The register-gated part against release 1.3" MODEL_CHANGES_OUT=doc/model_changes_14.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views/binner_gated MODEL_CHANGES_TO=views/binner_saturate \
	  MODEL_CHANGES_TITLE="The saturating counters against release 1.4" MODEL_CHANGES_OUT=doc/model_changes_15.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=views/binner_saturate MODEL_CHANGES_TO=$(COMPACT_16_VIEWS) \
	  MODEL_CHANGES_TITLE="The compact part of release 1.6 against release 1.5" MODEL_CHANGES_OUT=doc/model_changes_16.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=$(COMPACT_16_VIEWS) MODEL_CHANGES_TO=$(COMPACT_17_VIEWS) \
	  MODEL_CHANGES_TITLE="The compact part of release 1.7 against release 1.6" MODEL_CHANGES_OUT=doc/model_changes_17.rst
	$(MAKE) --no-print-directory model-changes MODEL_CHANGES_FROM=$(COMPACT_17_VIEWS) MODEL_CHANGES_TO=views/binner_compact \
	  MODEL_CHANGES_TITLE="The compact part of release 1.8 against release 1.7" MODEL_CHANGES_OUT=doc/model_changes_18.rst

# the compact part's models of releases 1.6 and 1.7, from their release
# commits, since each later release commits its own in their place
COMPACT_16_COMMIT := 0ec192e
COMPACT_16_VIEWS := build/views_16/binner_compact
COMPACT_17_COMMIT := c4837eb
COMPACT_17_VIEWS := build/views_17/binner_compact

$(COMPACT_16_VIEWS)/binner_%.lib:
	mkdir -p $(@D)
	git show $(COMPACT_16_COMMIT):views/binner_compact/binner_$*.lib > $@.part
	mv $@.part $@

$(COMPACT_17_VIEWS)/binner_%.lib:
	mkdir -p $(@D)
	git show $(COMPACT_17_COMMIT):views/binner_compact/binner_$*.lib > $@.part
	mv $@.part $@
