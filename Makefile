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
# goals were set on the whole run, so they are judged there. Release 2.0's
# goals (README, targets) add the fitting window at the datasheet macro
# power and the BIST logic's share of that window.
FITTING_WINDOW := 64839.073 241931.989
SECOND_RUN := build/phys_checks/signoff_second
WHOLE_RUN := build/phys_checks/signoff_whole
POWER_GOALS := --goal clock_power_mw=15.0 --goal liberty_power_mw=51.0
FITTING_GOAL := --goal datasheet_power_mw=63.0
BIST_GOAL_MW := 0.5
# The own checks in two groups: those that read no output of the sign-off
# run, which make signoff runs beside it, and those that read its report or
# its power run, which run once it has ended. The second group writes its
# logs to the build's logs folder, the first to logs/own_side.
OWN_CHECKS_SIDE := \
  "utilization|BUILD=$(BUILD) $(OPENROAD) scripts/check_utilization.tcl" \
  "chains|python3 scripts/check_chains.py --chains $(BUILD)/scan_chains.txt --netlist $(BUILD)/8_final.v" \
  "tm2_spacing|$$PYTHON_EXE scripts/check_tm2_spacing.py --gds $(BUILD)/8_final.gds" \
  "power_windows|python3 scripts/power_windows.py --work build/power_windows --fitting $(FITTING_WINDOW)" \
  "clock_slew|python3 scripts/check_clock_slew.py --odb $(BUILD)/8_final.odb --spef-prefix $(BUILD)/8_final_" \
  "scan_sim|$(MAKE) --no-print-directory check-scan" \
  "bist_sim|$(MAKE) --no-print-directory check-bist" \
  "xsim|$(MAKE) --no-print-directory check-xsim" \
  "netlist_cases|$(MAKE) --no-print-directory check-netlist-cases" \
  "idcode_cases|tests/cases/idcode/run.sh build/idcode_cases" \
  "bist_equiv|scripts/check_bist_equiv.sh --output build/bist_equiv --jobs 3" \
  "floorplan|$(MAKE) --no-print-directory check-floorplan" \
  "views_cases|$(MAKE) --no-print-directory check-views-cases"
OWN_CHECKS_AFTER := \
  "macro_power|python3 scripts/macro_power.py --run $(SIGNOFF_OUT) --phase bist" \
  "ir_second|python3 scripts/check_ir_second.py --compare $(SIGNOFF_OUT)/report.json --out $(SECOND_RUN) --from-ns $(word 1,$(FITTING_WINDOW)) --to-ns $(word 2,$(FITTING_WINDOW)) $(FITTING_GOAL)" \
  "power_goals|python3 scripts/check_ir_second.py --whole-run --out $(WHOLE_RUN) $(POWER_GOALS)" \
  "power_breakdown|BUILD=$(BUILD) scripts/check_power_breakdown.sh $(SIGNOFF_OUT) $(SECOND_RUN) $(WHOLE_RUN) $(BIST_GOAL_MW)" \
  "current_density|openroad -python -no_init -exit scripts/check_current_density.py --runs $(SIGNOFF_OUT),$(SECOND_RUN) --odb $(BUILD)/8_final.odb" \
  "phys_cases|BUILD=$(BUILD) SIGNOFF_RUN=$(SIGNOFF_OUT) tests/cases/phys/run_cases.sh"
OWN_CHECKS := $(OWN_CHECKS_SIDE) $(OWN_CHECKS_AFTER)

.PHONY: signoff own-checks own-checks-side own-checks-after
signoff: final views
	@mkdir -p $(LOGS)
	@echo "own checks beside the sign-off run: $(LOGS)/own_side.log"; \
	$(MAKE) --no-print-directory own-checks-side > $(LOGS)/own_side.log 2>&1 & side=$$!; \
	signoff run signoff/regent_sfe.toml --record 2>&1 | tee $(LOGS)/signoff.log; \
	  status=$${PIPESTATUS[0]}; \
	  wait $$side || status=1; \
	  cat $(LOGS)/own_side.log; \
	  $(MAKE) --no-print-directory own-checks-after || status=1; \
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

own-checks-side:
	$(call run_checks,$(OWN_CHECKS_SIDE),$(LOGS)/own_side)

own-checks-after:
	$(call run_checks,$(OWN_CHECKS_AFTER),$(LOGS))

clean-flow:
	rm -rf $(BUILD)

FORCE:
