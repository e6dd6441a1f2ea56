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
TOP := $(shell tclsh flow/design.tcl $(DESIGN_JSON) top)
OPENROAD := openroad -no_init -exit
LOGS := $(BUILD)/logs
SDC_PARTS := $(wildcard flow/constraints/*.sdc)

.PHONY: test synth floorplan place cts global-route route final timing-place ci-place ci-early check-floorplan check-floorplan-cases clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/4_place.odb $(BUILD)/reports/4_place.png
cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/6_global_route.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/8_final.odb $(BUILD)/8_final.gds $(BUILD)/reports/8_final.png $(BUILD)/reports/8_final_clock.png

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
$(eval $(call stage,4_place,detail_place,$(BUILD)/3_global_place.odb,common place route scan synth floorplan,flow/scan.tcl))

$(eval $(call stage,5_cts,cts,$(BUILD)/4_place.odb,common place cts route,$(SDC_PARTS) flow/macro_clock.tcl flow/clock_slew.tcl flow/clock_sides.tcl flow/clock_gated.tcl))
$(eval $(call stage,5_shift_hold,shift_hold,$(BUILD)/5_cts.odb,common cts route,$(SDC_PARTS) flow/bus_clock.tcl))
$(eval $(call stage,6_global_route,global_route,$(BUILD)/5_shift_hold.odb,common place route global_route cts,$(SDC_PARTS) flow/far_loads.tcl flow/clock_slew.tcl))
$(eval $(call stage,7_route,detail_route,$(BUILD)/6_global_route.odb,common route global_route detail_route,$(SDC_PARTS)))
$(eval $(call stage,7_eco,eco,$(BUILD)/7_route.odb,common place cts route eco,$(SDC_PARTS) flow/extract.tcl flow/eco_extract.tcl flow/eco_round.tcl flow/eco_clock.tcl flow/port_clock.tcl flow/far_loads.tcl flow/clock_slew.tcl))
$(eval $(call stage,8_final,final,$(BUILD)/7_eco.odb,common route eco final,$(SDC_PARTS)))

# GDS
# Streamed from the final DEF with the kit's cell and macro layouts, LEF
# paths given in full.
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/stream.py
	$(call run,8_stream,klayout -zz -rd in_def=$(BUILD)/8_final.def -rd out_gds=$(BUILD)/8_final.tmp.gds -rd top=$(TOP) \
	  -rd map="$$(tclsh flow/setting.tcl 'final(layer_map)')" \
	  -rd lefs="$$(tclsh flow/setting.tcl 'common(tech_lef)' 'common(cell_lef)' 'common(macro_lefs)')" \
	  -rd cells="$$(tclsh flow/setting.tcl 'final(cell_gds)')" -r flow/stream.py)
	mv $(BUILD)/8_final.tmp.gds $@

# Layout pictures with a 64-colour palette, small enough to keep with a run record
$(BUILD)/reports/%.png: $(BUILD)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@.full.png $(OPENROAD) flow/image.tcl > $(LOGS)/$*_image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# The same with the cells coloured by unit (flow/units.tcl)
$(BUILD)/reports/%_units.png: $(BUILD)/%.odb flow/unit_image.tcl flow/units.tcl
	IMAGE_DB=$< IMAGE_PNG=$@.full.png $(OPENROAD) flow/unit_image.tcl > $(LOGS)/$*_unit_image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# The clock network, driver to load, coloured by tree (flow/clock_image.tcl)
$(BUILD)/reports/%_clock.png: $(BUILD)/%.odb flow/clock_image.tcl flow/setup.tcl
	IMAGE_DB=$< IMAGE_PNG=$@.full.png $(OPENROAD) flow/clock_image.tcl > $(LOGS)/$*_clock_image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@
	rm $@.full.png

# TIMING BY MODE
# One session a mode, at 2 threads each, so that make -j4 runs all four.
# $(1) stage, $(2) settings for flow/report_modes.tcl
MODES := func shift capture bist
define mode_timing
$(BUILD)/reports/$(1)_%_targets.txt: $(BUILD)/$(1).odb $(SDC_PARTS) flow/report_modes.tcl flow/open.tcl
	@echo "$(1) timing in mode $$*: $(LOGS)/$(1)_timing_$$*.log"
	@TIMING_STAGE=$(1) SIGNOFF_MODE=$$* THREADS=2 $(2) $(OPENROAD) flow/report_modes.tcl \
	  > $(LOGS)/$(1)_timing_$$*.log 2>&1 || { tail -n 20 $(LOGS)/$(1)_timing_$$*.log; exit 1; }

timing-$(1): $(foreach mode,$(MODES),$(BUILD)/reports/$(1)_$(mode)_targets.txt)
	@cat $$^
endef

$(eval $(call mode_timing,4_place,))
$(eval $(call mode_timing,5_cts,TIMING_CLOCK_TREE_BUILT=1))
$(eval $(call mode_timing,8_final,TIMING_CLOCK_TREE_BUILT=1 TIMING_SPEF=$(BUILD)/8_final_CORNER.spef))
timing-place: timing-4_place

# CHECKS
test:
	signoff run signoff/regent_sfe.toml --only lock,design,bench,mutants,coverage --out build/signoff_test

ci-place: $(BUILD)/4_place.odb
	$(call run,ci_checks,$(OPENROAD) flow/ci_checks.tcl)

ci-early: $(BUILD)/4_place.odb
	signoff run signoff/regent_sfe.toml --early $(BUILD)/4_place.odb

# The good case's verdict is repeated last, for make signoff's summary
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/check_floorplan.log
	$(MAKE) --no-print-directory check-floorplan-cases
	@tail -n 1 $(LOGS)/check_floorplan.log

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

# HAND-OFF VIEWS
# One openroad session a corner of common(corners), because with two
# corners loaded the faster model takes the slow corner's delays. The slow
# session also writes the abstract, the netlists and the scan chain
# definition. Each mode's SDC has a session of its own as well, since
# OpenSTA keeps case analysis and port delays across read_sdc, and reads
# the slow session's SPEF.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := $(shell tclsh flow/setting.tcl 'common(corners)')
export VIEWS_DIR VIEWS_THREADS

.PHONY: views check-views-cases

views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/$(TOP).gds
	$(call run,check_views,$(OPENROAD) scripts/check_views.tcl)
	@tail -n 1 $(LOGS)/check_views.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD)/8_final.odb $(SDC) $(SDC_PARTS) flow/views.tcl flow/setup.tcl
	@mkdir -p $(LOGS)
	$(call run,views_$*,VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_slow.lib $(SDC) $(SDC_PARTS) flow/views.tcl
	$(call run,views_$*,VIEWS_MODE=$* $(OPENROAD) flow/views.tcl)

# Written by the slow session, after its model
$(VIEWS_DIR)/$(TOP)_scan.txt: $(VIEWS_DIR)/$(TOP)_slow.lib
	@test -s $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(BUILD)/8_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each case damages one view in a linked copy of the folder, and the check
# must fail on the view that the case's name begins with, and on no other.
VIEWS_CASES := $(wildcard tests/cases/views/*.tcl)
check-views-cases: views
	@test -n "$(VIEWS_CASES)"
	@for case in $(VIEWS_CASES); do \
	  name=$$(basename $$case .tcl); item=$${name%%_*}; copy=$(BUILD)/views_cases/$$name; \
	  log=$(LOGS)/check_views_$$name.log; \
	  rm -rf $$copy; mkdir -p $$copy; ln -s $(abspath $(VIEWS_DIR))/* $$copy/; tclsh $$case $$copy; \
	  if VIEWS_DIR=$$copy $(OPENROAD) scripts/check_views.tcl > $$log 2>&1; then \
	    echo "$$name: not rejected, see $$log"; exit 1; \
	  elif grep -q "^FAIL $$item:" $$log && ! grep "^FAIL" $$log | grep -v "^FAIL views:" | grep -qv "^FAIL $$item:"; then \
	    echo "$$name: rejected"; grep "^FAIL" $$log; \
	  else \
	    echo "$$name: not rejected on $$item, see $$log"; exit 1; \
	  fi; \
	done
	@tail -n 1 $(LOGS)/check_views.log

# NETLIST CHECKS
# Own simulations of the final netlist: scan shift with a reset capture,
# BIST with injected faults through the TAP, and four-state reset. Each
# has bad cases that it must reject. The scan simulation runs on the
# hand-off netlist and chain definition, so that the files handed over are
# the ones simulated.
.PHONY: check-scan check-bist check-xsim check-netlist-cases

check-scan: $(VIEWS_DIR)/$(TOP)_scan.txt
	python3 scripts/scan_sim.py --netlist $(VIEWS_DIR)/$(TOP).v --chains $< --work build/scan_sim

check-bist: $(BUILD)/8_final.odb
	python3 scripts/bist_sim.py $(BUILD)/8_final.v --work build/bist_sim/run

check-xsim: $(BUILD)/8_final.odb
	python3 scripts/xsim.py $(BUILD)/8_final.v --work build/xsim/run

check-netlist-cases: $(BUILD)/8_final.odb $(VIEWS_DIR)/$(TOP)_scan.txt
	tests/cases/scan_sim/run.sh $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_scan.txt
	tests/cases/bist_sim/run_cases.sh $(BUILD)/8_final.v build/bist_sim/cases
	tests/cases/xsim/run_cases.sh $(BUILD)/8_final.v build/xsim/cases

# SIGN-OFF
# Rebuilds the block to GDS and its views, runs the sign-off command over
# every group and records its figures, then runs the project's own checks
# and their bad cases. Every step runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_OUT := build/signoff/regent_sfe
# The fitting run in the window of its highest sustained draw, which
# scripts/power_windows.py derives (four back-to-back pixels at the
# 96-iteration cap before the reference reload), and over its whole length
# for release 1.2's power goals: clock network and total power with the
# macros at their Liberty figure, the basis of release 1.1's figures. The
# goals were set on the whole run, so they are judged there.
FITTING_WINDOW := 64839.073 241931.989
SECOND_RUN := build/phys_checks/signoff_second
WHOLE_RUN := build/phys_checks/signoff_whole
POWER_GOALS := --goal clock_power_mw=16.0 --goal liberty_power_mw=56.0
OWN_CHECKS := \
  "utilization|BUILD=$(BUILD) $(OPENROAD) scripts/check_utilization.tcl" \
  "chains|python3 scripts/check_chains.py --chains $(BUILD)/scan_chains.txt --netlist $(BUILD)/8_final.v" \
  "tm2_spacing|$$PYTHON_EXE scripts/check_tm2_spacing.py --gds $(BUILD)/8_final.gds" \
  "power_windows|python3 scripts/power_windows.py --work build/power_windows --fitting $(FITTING_WINDOW)" \
  "macro_power|python3 scripts/macro_power.py --run $(SIGNOFF_OUT) --phase bist" \
  "ir_second|python3 scripts/check_ir_second.py --compare $(SIGNOFF_OUT)/report.json --out $(SECOND_RUN) --from-ns $(word 1,$(FITTING_WINDOW)) --to-ns $(word 2,$(FITTING_WINDOW))" \
  "power_goals|python3 scripts/check_ir_second.py --whole-run --out $(WHOLE_RUN) $(POWER_GOALS)" \
  "current_density|openroad -python -no_init -exit scripts/check_current_density.py --runs $(SIGNOFF_OUT),$(SECOND_RUN) --odb $(BUILD)/8_final.odb" \
  "clock_slew|python3 scripts/check_clock_slew.py --odb $(BUILD)/8_final.odb --spef-prefix $(BUILD)/8_final_" \
  "scan_sim|$(MAKE) --no-print-directory check-scan" \
  "bist_sim|$(MAKE) --no-print-directory check-bist" \
  "xsim|$(MAKE) --no-print-directory check-xsim" \
  "netlist_cases|$(MAKE) --no-print-directory check-netlist-cases" \
  "phys_cases|BUILD=$(BUILD) SIGNOFF_RUN=$(SIGNOFF_OUT) tests/cases/phys/run_cases.sh" \
  "floorplan|$(MAKE) --no-print-directory check-floorplan" \
  "views_cases|$(MAKE) --no-print-directory check-views-cases"

# RELEASE_1_3 = 1 adds release 1.3 to make signoff: the ECO on the
# release 1.2 database that the same run rebuilt, its views, its sign-off
# configuration (signoff/regent_sfe_eco1.toml) and its own checks. It is on
# since run r19's make signoff with it passed; RELEASE_1_3=0 signs off
# release 1.2 alone.
# With it, the two releases' work runs side by side in two steps, so that
# the two sign-off runs never overlap (each one's rtl check takes about
# 20 GB, which the sign-off process holds until its run ends; run r19):
# the ECO's layout and views beside release 1.2's sign-off run, then
# release 1.2's own checks beside the ECO's sign-off run and own checks.
# The side job's output goes to its log and is printed when it ends.
RELEASE_1_3 ?= 1

.PHONY: signoff own-checks eco-signoff eco-own-checks
signoff: final views
	@mkdir -p $(LOGS)
	@if [ "$(RELEASE_1_3)" = 1 ]; then \
	  echo "release 1.3 layout beside the sign-off run: $(LOGS)/release_1_3_layout.log"; \
	  $(MAKE) --no-print-directory release-1-3 > $(LOGS)/release_1_3_layout.log 2>&1 & side=$$!; \
	fi; \
	signoff run signoff/regent_sfe.toml --record 2>&1 | tee $(LOGS)/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ "$(RELEASE_1_3)" = 1 ]; then \
	    wait $$side || { status=1; echo "release 1.3 layout failed"; }; \
	    tail -n 20 $(LOGS)/release_1_3_layout.log; \
	    echo "release 1.2 own checks beside the release 1.3 sign-off: $(LOGS)/own_checks_run.log"; \
	    $(MAKE) --no-print-directory own-checks > $(LOGS)/own_checks_run.log 2>&1 & side=$$!; \
	    $(MAKE) --no-print-directory eco-signoff || status=1; \
	    wait $$side || status=1; \
	    cat $(LOGS)/own_checks_run.log; \
	  else \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	  fi; \
	  exit $$status

define run_checks
@mkdir -p $(2)
@rm -f $(2)/own_checks_failed.txt; for entry in $(1); do \
  name=$${entry%%|*}; command=$${entry#*|}; log=$(2)/own_$$name.log; \
  start=$$SECONDS; bash -c "$$command" > $$log 2>&1; status=$$?; \
  [ $$status -eq 0 ] || echo $$name >> $(2)/own_checks_failed.txt; \
  printf "%-16s %-4s %5d s  %s\n" $$name $$([ $$status -eq 0 ] && echo pass || echo FAIL) \
    $$((SECONDS - start)) "$$(tail -n 1 $$log)"; \
done | tee $(2)/own_checks.txt; \
test ! -s $(2)/own_checks_failed.txt
endef

own-checks:
	$(call run_checks,$(OWN_CHECKS),$(LOGS))

clean-flow:
	rm -rf $(BUILD)

FORCE:

# RELEASE 1.3 SOURCES
# Release 1.3 adds the fixed-point stop and IDCODE 0x25FE0001 to release 1.2.
# Its RTL, model, testbench and case changes are one patch, written by
# eco/make_patch.sh, and are applied here to a copy of the sources in the build
# folder, never to rtl/, model/ or tb/. The copy is made again when the patch
# or a copied file changes in content, and a hunk that does not apply exactly
# stops the build.
RELEASE13 := build/release_1_3
RELEASE13_SOURCES := $(RELEASE13)/src
RELEASE13_INPUTS := design.json \
  $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)

.PHONY: release13-sources release13-model release13-signoff-rtl

release13-sources: $(RELEASE13_SOURCES)/design.json

$(RELEASE13)/sources.stamp: eco/release_1_3.patch eco/relocate_design.py flow/stamp.tcl $(RELEASE13_INPUTS) FORCE
	@tclsh flow/stamp.tcl $@ "" $(filter-out FORCE,$^)

# design.json is relocated last, since sign-off reads its paths from the repository root
$(RELEASE13_SOURCES)/design.json: $(RELEASE13)/sources.stamp
	rm -rf $(RELEASE13_SOURCES) $(RELEASE13_SOURCES).tmp
	mkdir -p $(RELEASE13_SOURCES).tmp/tests
	rsync -a --exclude __pycache__ --exclude '*.pyc' rtl model tb design.json $(RELEASE13_SOURCES).tmp/
	rsync -a tests/cases $(RELEASE13_SOURCES).tmp/tests/
	patch -d $(RELEASE13_SOURCES).tmp -p1 --no-backup-if-mismatch --batch --fuzz=0 < eco/release_1_3.patch
	python3 eco/relocate_design.py $(RELEASE13_SOURCES).tmp/design.json $(RELEASE13_SOURCES)
	mv $(RELEASE13_SOURCES).tmp $(RELEASE13_SOURCES)

release13-model: $(RELEASE13_SOURCES)/design.json
	python3 -m pytest -q -p no:cacheprovider $(RELEASE13_SOURCES)/model

# Bench, coverage and mutants of the patched sources (signoff/regent_sfe_eco1.toml)
release13-signoff-rtl: $(RELEASE13_SOURCES)/design.json
	signoff run signoff/regent_sfe_eco1.toml --only design,bench,coverage,mutants -j $(THREADS) --out build/signoff_eco1_rtl

# RELEASE 1.3 LAYOUT
# Release 1.3 is a functional ECO on release 1.2's routed block, and every
# target of this section builds into its own folder. The targets above still
# build release 1.2. The patched sources are resynthesized only as the
# reference for equivalence; the layout comes from flow/eco_functional.tcl.
ECO_BUILD ?= build/regent_sfe_eco1
ECO_SOURCE := $(RELEASE13_SOURCES)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco-source eco-synth eco-functional eco-repair eco-final eco-views eco-images release-1-3

# The views and the resynthesis run this file again with BUILD set to the
# ECO's folder, where the stage rules above serve and these would clash.
ifneq ($(BUILD),$(ECO_BUILD))

define eco_stamp
@mkdir -p $(ECO_BUILD)/reports $(ECO_LOGS)
@tclsh flow/stamp.tcl $@ "$(1)" $(filter-out FORCE,$^)
endef

define eco_run
@echo "$(1): $(ECO_LOGS)/$(1).log"
@start=$$SECONDS; $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }; \
  echo "$(1): $$((SECONDS - start)) s" | tee $(ECO_LOGS)/$(1).time
endef

# 0 PATCHED SOURCES
# The copy of the sources that make release13-sources patches
eco-source: $(ECO_SOURCE)/design.json

# 1 RESYNTHESIS
# The synthesis stage above, run on the patched copy
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json $(ECO_BUILD)/1_synth.v

# 2 FUNCTIONAL ECO
# The new cells on release 1.2's final database, placed on free sites and
# routed with only the nets that they change (flow/eco_functional.tcl)
ECO_START ?= $(BUILD)/8_final.odb
$(ECO_BUILD)/7_functional.stamp: $(ECO_START) $(SDC) $(SDC_PARTS) flow/eco_functional.tcl flow/open.tcl \
  flow/design.tcl FORCE
	$(call eco_stamp,common place cts route global_route eco floorplan scan synth)

$(ECO_BUILD)/7_functional.odb: $(ECO_BUILD)/7_functional.stamp
	$(call eco_run,7_functional,BUILD=$(ECO_BUILD) ECO_FUNCTIONAL_START=$(ECO_START) $(OPENROAD) flow/eco_functional.tcl)

eco-functional: $(ECO_BUILD)/7_functional.odb

# 3 REPAIR ROUNDS
# Release 1.2's rounds on fresh extraction, its cells locked
$(ECO_BUILD)/7_eco.stamp: $(ECO_BUILD)/7_functional.odb $(SDC) $(SDC_PARTS) flow/eco_functional_rounds.tcl \
  flow/eco_functional_round.tcl flow/eco_round.tcl flow/open.tcl flow/design.tcl flow/extract.tcl \
  flow/eco_extract.tcl flow/eco_clock.tcl flow/port_clock.tcl flow/far_loads.tcl flow/clock_slew.tcl FORCE
	$(call eco_stamp,common place cts route eco)

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.stamp
	$(call eco_run,7_eco,BUILD=$(ECO_BUILD) $(OPENROAD) flow/eco_functional_rounds.tcl)

eco-repair: $(ECO_BUILD)/7_eco.odb

# 4 FINAL
# Fill, netlist and parasitics by the final stage above, then the GDS
$(ECO_BUILD)/8_final.stamp: $(ECO_BUILD)/7_eco.odb $(SDC) flow/final.tcl flow/open.tcl flow/design.tcl FORCE
	$(call eco_stamp,common route eco final)

$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/8_final.stamp
	$(call eco_run,8_final,BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl)

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb flow/stream.py
	$(call eco_run,8_stream,klayout -zz -rd in_def=$(ECO_BUILD)/8_final.def -rd out_gds=$(ECO_BUILD)/8_final.tmp.gds -rd top=$(TOP) \
	  -rd map="$$(tclsh flow/setting.tcl 'final(layer_map)')" \
	  -rd lefs="$$(tclsh flow/setting.tcl 'common(tech_lef)' 'common(cell_lef)' 'common(macro_lefs)')" \
	  -rd cells="$$(tclsh flow/setting.tcl 'final(cell_gds)')" -r flow/stream.py)
	mv $(ECO_BUILD)/8_final.tmp.gds $@

eco-final: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/8_final.gds

# 5 VIEWS
# The hand-off views of the section above, on the ECO's final database
eco-views: eco-final
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS) \
	  -o $(ECO_BUILD)/8_final.odb -o $(ECO_BUILD)/8_final.gds views

release-1-3: eco-synth
	$(MAKE) --no-print-directory eco-views eco-images

# PICTURES
# The functional ECO's cells and rerouted nets on the final layout, over the
# block and for each group of cells (flow/eco_image.tcl)
$(ECO_BUILD)/reports/8_final_eco.png: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/7_functional.odb flow/eco_image.tcl
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_REPORT=$(ECO_BUILD)/reports/7_functional.txt \
	  IMAGE_PNG=$@ IMAGE_WIDTH=1600 openroad -gui -no_init -exit flow/eco_image.tcl > $(ECO_LOGS)/8_final_eco_image.log 2>&1

eco-images: $(ECO_BUILD)/reports/8_final_eco.png


# SIGN-OFF OF RELEASE 1.3
# The ECO'd block under signoff/regent_sfe_eco1.toml, then the own checks
# that read a layout or a netlist, on the ECO's database and views, with the
# patched copy's benches. The checks that judge only the scripts' bad cases
# ran on release 1.2 above. The power goals are release 1.2's figures of the
# whole fitting run (15.38 and 55.40 mW) within 0.5 mW.
ECO_SIGNOFF_OUT := build/signoff/regent_sfe_eco1
ECO_CHECKS_OUT := build/phys_checks_eco1
ECO_POWER_GOALS := --goal clock_power_mw=15.88 --goal liberty_power_mw=55.90
ECO_OWN_CHECKS := \
  "chains|python3 scripts/check_chains.py --chains $(ECO_BUILD)/scan_chains.txt --netlist $(ECO_BUILD)/8_final.v --reference $(BUILD)/8_final.v" \
  "tm2_spacing|$$PYTHON_EXE scripts/check_tm2_spacing.py --gds $(ECO_BUILD)/8_final.gds" \
  "macro_power|python3 scripts/macro_power.py --run $(ECO_SIGNOFF_OUT) --phase bist" \
  "ir_second|python3 scripts/check_ir_second.py --config signoff/regent_sfe_eco1.toml --compare $(ECO_SIGNOFF_OUT)/report.json --out $(ECO_CHECKS_OUT)/signoff_second --from-ns $(word 1,$(FITTING_WINDOW)) --to-ns $(word 2,$(FITTING_WINDOW))" \
  "power_goals|python3 scripts/check_ir_second.py --config signoff/regent_sfe_eco1.toml --whole-run --out $(ECO_CHECKS_OUT)/signoff_whole $(ECO_POWER_GOALS)" \
  "current_density|openroad -python -no_init -exit scripts/check_current_density.py --runs $(ECO_SIGNOFF_OUT),$(ECO_CHECKS_OUT)/signoff_second --odb $(ECO_BUILD)/8_final.odb" \
  "clock_slew|python3 scripts/check_clock_slew.py --config signoff/regent_sfe_eco1.toml --odb $(ECO_BUILD)/8_final.odb --spef-prefix $(ECO_BUILD)/8_final_ --out $(ECO_CHECKS_OUT)/clock_slew" \
  "scan_sim|python3 scripts/scan_sim.py --netlist $(ECO_VIEWS)/$(TOP).v --chains $(ECO_VIEWS)/$(TOP)_scan.txt --work build/scan_sim_eco1 --models build/scan_sim_eco1/models" \
  "bist_sim|python3 scripts/bist_sim.py $(ECO_BUILD)/8_final.v --source-root $(ECO_SOURCE) --work build/bist_sim_eco1/run" \
  "xsim|python3 scripts/xsim.py $(ECO_BUILD)/8_final.v --source-root $(ECO_SOURCE) --work build/xsim_eco1/run" \
  "floorplan|BUILD=$(BUILD) FLOORPLAN_DB=$(ECO_BUILD)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl" \
  "views|BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) scripts/check_views.tcl"

eco-signoff: eco-synth
	$(MAKE) --no-print-directory eco-views eco-images
	@mkdir -p $(ECO_LOGS)
	signoff run signoff/regent_sfe_eco1.toml --record 2>&1 | tee $(ECO_LOGS)/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  exit $$status

eco-own-checks:
	$(call run_checks,$(ECO_OWN_CHECKS),$(ECO_LOGS))

endif
