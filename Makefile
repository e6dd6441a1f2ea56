DESIGN_JSON ?= design.json
BUILD ?= build/regent_sfe
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export DESIGN_JSON BUILD THREADS
export TMPDIR := /tmp

RTL := $(shell tclsh flow/design.tcl $(DESIGN_JSON) files)
SDC := $(shell tclsh flow/design.tcl $(DESIGN_JSON) sdc)
OPENROAD := openroad -no_init -exit
LOGS := $(BUILD)/logs

.PHONY: test synth floorplan place ci-place ci-early check-floorplan check-floorplan-cases clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/4_place.odb $(BUILD)/reports/4_place.png

# STAMPS
# A stage reruns when its stamp changes. The stamp holds the stage's settings
# and the hash of each input, and is rewritten only when they differ.
define stamp
@mkdir -p $(BUILD)/reports $(LOGS)
@tclsh flow/stamp.tcl $@ "$(1)" $(filter-out FORCE,$^)
endef

# Run one stage: its log, its elapsed time, and the log's tail on failure
define run
@echo "$(1): $(LOGS)/$(1).log"
@start=$$SECONDS; $(2) > $(LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
  echo "$(1): $$((SECONDS - start)) s" | tee $(LOGS)/$(1).time
endef

# 1 SYNTHESIS
$(BUILD)/1_synth.stamp: $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/abc.script flow/design.tcl FORCE
	$(call stamp,common synth)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run,1_synth,yosys -c flow/synth.tcl)
	mv $@.tmp $@

# OPENROAD STAGES
# $(1) stage, $(2) script, $(3) input database or netlist, $(4) setting groups
define stage
$(BUILD)/$(1).stamp: $(3) $(SDC) flow/$(2).tcl flow/open.tcl flow/design.tcl $(5) FORCE
	$$(call stamp,$(4))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run,$(1),$(OPENROAD) flow/$(2).tcl)
endef

$(eval $(call stage,2_floorplan,floorplan,$(BUILD)/1_synth.v,common synth floorplan pdn route,flow/pdn.tcl))
$(eval $(call stage,3_global_place,global_place,$(BUILD)/2_floorplan.odb,common place route))
$(eval $(call stage,4_place,detail_place,$(BUILD)/3_global_place.odb,common place route))

# Clock tree, routing, fill, final and ECO stages attach with the same macro,
# each with its script in flow/ and its settings group in flow/setup.tcl.

# Layout pictures with a 64-colour palette, small enough to keep with a run record
$(BUILD)/reports/%.png: $(BUILD)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@.full.png $(OPENROAD) flow/image.tcl > $(LOGS)/$*_image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# CHECKS
test:
	signoff run signoff/regent_sfe.toml --only lock,design,bench,mutants --out build/signoff_test

ci-place: $(BUILD)/4_place.odb
	$(call run,ci_checks,$(OPENROAD) flow/ci_checks.tcl)

ci-early: $(BUILD)/4_place.odb
	signoff run signoff/regent_sfe.toml --early $(BUILD)/4_place.odb

check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-cases

# Each case edits the placed design or the settings in memory, and the check
# must fail on the item that the case's name begins with.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.tcl)
check-floorplan-cases: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	@test -n "$(FLOORPLAN_CASES)"
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); item=$${name%%_*}; log=$(LOGS)/check_floorplan_$$name.log; \
	  FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q "^FAIL $$item:" $$log && ! grep "^FAIL" $$log | grep -qv "^FAIL $$item:"; then \
	    echo "$$name: rejected"; grep "^FAIL" $$log; \
	  else \
	    echo "$$name: not rejected on $$item, see $$log"; exit 1; \
	  fi; \
	done

clean-flow:
	rm -rf $(BUILD)

FORCE:
