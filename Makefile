# ----------------------------------------------------------------------------
# Makefile : nvmc flow, checks and continuous integration
# ----------------------------------------------------------------------------

include flow/config.mk
-include mk/*.mk

# Plain make runs the flow through placement
.DEFAULT_GOAL := place

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD   := build/$(TOP)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_FUNC  := constraints/nvmc_func.sdc

export TOP ENGINES NUM_THREADS DIE_SIZE PLACE_DENSITY SIGNAL_LAYERS SDC_FUNC
export OUT_DIR    := $(BUILD)
export REPORT_DIR := $(REPORTS)

OPENROAD := openroad -no_splash -threads $(NUM_THREADS) -exit
YOSYS    := yosys

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds a hash of its input files and settings and is rewritten
# only when that hash changes.
define stamp
	@mkdir -p $(dir $@) $(REPORTS) $(LOGS)
	@new=$$(mktemp $@.XXXXXX); { cat $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.stamp

# Runs a tool into its log and shows the end of the log when it fails. Each
# step's wall time is appended to logs/times.txt for the run record.
define logged
	start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/times.txt
endef

FLOW_COMMON := flow/common.tcl flow/config.mk

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) design.json flow/synth.tcl,ENGINES=$(ENGINES))

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES),DIE_SIZE=$(DIE_SIZE))

$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),)

$(BUILD)/global_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILES),PLACE_DENSITY=$(PLACE_DENSITY) SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BUILD)/place.stamp: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call logged,RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,1_synth)

$(REPORTS)/synth_units.rpt: $(BUILD)/synth.stamp
	$(call logged,RTL_FILES="$(RTL_FILES)" UNITS_ONLY=1 $(YOSYS) -c flow/synth.tcl,1_synth_units)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call logged,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call logged,$(OPENROAD) flow/pdn.tcl,3_pdn)
	@echo "supply taps for signoff/$(TOP).toml:"; cat $(BUILD)/power_sources.toml

$(BUILD)/4_1_global.odb: $(BUILD)/global_place.stamp
	$(call logged,$(OPENROAD) flow/global_place.tcl,4_1_global_place)

$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call logged,$(OPENROAD) flow/place.tcl,4_place)

$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/picture.py
	$(call logged,klayout -zz -rd def_file=$(BUILD)/4_place.def -rd png_file=$@ -rd width=900 -r flow/picture.py,4_place_picture)

.PHONY: synth units floorplan pdn global_place place
synth:     $(BUILD)/1_synth.v
units:     $(REPORTS)/synth_units.rpt
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global.odb
place:     $(BUILD)/4_place.odb $(BUILD)/4_place.png

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan signoff-design signoff-goals signoff-early
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

signoff-design:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench -j $(NUM_THREADS)

# The outline goals are measured on the placed database, and the throughput
# goals by the bench, so both run again beside the placement check.
signoff-goals: $(BUILD)/4_place.odb
	signoff run signoff/$(TOP).toml --only bench,placement,goals -D stage=4_place --out build/signoff/ci_goals -j $(NUM_THREADS)

signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/4_place.odb --out build/signoff/ci_early -j $(NUM_THREADS)

# ============================================================================
# Continuous integration
# ============================================================================

# The bench runs beside the flow, and the placed checks follow the flow. A
# failing branch does not stop the other, so one run shows every failure.
.PHONY: ci ci-flow
ci-flow: place units
	$(MAKE) signoff-early
	$(MAKE) signoff-goals
	$(MAKE) check-floorplan
	$(MAKE) check-gated-resets
	$(MAKE) check-reset-xcheck-rtl
	$(MAKE) check-route-connectivity-cases

ci:
	$(MAKE) -k -j 2 signoff-design model-test ci-flow random-start

.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider model

.PHONY: clean
clean:
	rm -rf $(BUILD)
