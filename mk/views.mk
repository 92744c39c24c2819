# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final database and their checks
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)

VIEWS_BUILD   := build/$(TOP)
VIEWS_DIR     := $(VIEWS_BUILD)/views
VIEWS_WORK    := $(VIEWS_BUILD)/views_work
VIEWS_SIGNOFF ?= build/signoff/$(TOP)
VIEWS_FINAL   := $(addprefix $(VIEWS_BUILD)/,6_final.odb 6_final.def 6_final.spef 6_final.gds power_sources.toml)
VIEWS_TIMED    = /usr/bin/time -f "view $(notdir $@) %e s" -a -o $(LOGS)/views_time.log

VIEWS_CORNERS := slow typ fast
VIEWS_SPEFS   := $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.spef \
                 $(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner)_early.lib)
VIEWS_SDCS    := $(foreach mode,func mbist shift,$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_FILES   := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) \
                 $(VIEWS_DIR)/spare_map.rpt $(VIEWS_DIR)/ir_drop.rpt $(VIEWS_DIR)/current_density.rpt

# ============================================================================
# Content stamp
# ============================================================================

# The views read what the flow left in the build folder and never rebuild
# it, so that they can be made from a copied run as well. The stamp changes
# only when the content of the final database changes. Each make starts a
# new list of the time taken by every view it rebuilds.
$(VIEWS_WORK)/final.stamp: FORCE
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(LOGS)
	@: > $(LOGS)/views_time.log
	$(call stamp,$(VIEWS_FINAL),)

# ============================================================================
# Layout, abstract and netlists
# ============================================================================

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_WORK)/final.stamp
	$(VIEWS_TIMED) cp $(VIEWS_BUILD)/6_final.gds $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_phys.v &: $(VIEWS_WORK)/final.stamp \
    flow/views.tcl flow/common.tcl design.json
	$(call logged,VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_TIMED) $(OPENROAD) flow/views.tcl,views_abstract)

# ============================================================================
# Parasitics
# ============================================================================

# The extraction rules are nominal, so the slow and fast corners take the
# capacitance times 1.12 and 0.88 through the SPEF's capacitance unit, as
# sign-off's own extraction does.
define scaled_spef
$(VIEWS_DIR)/$(TOP)_$(1).spef: $(VIEWS_WORK)/final.stamp
	$$(VIEWS_TIMED) awk '/^\*C_UNIT 1 PF$$$$/ { print "*C_UNIT $(2) PF"; found++; next } { print } END { exit found != 1 }' \
	  $(VIEWS_BUILD)/6_final.spef > $$@.partial
	mv $$@.partial $$@
endef
$(eval $(call scaled_spef,slow_1p08V_125C,1.12))
$(eval $(call scaled_spef,typ_1p20V_25C,1))
$(eval $(call scaled_spef,fast_1p32V_m40C,0.88))

# ============================================================================
# Constraints and timing models
# ============================================================================

# One session a mode, with the slow and fast parasitics loaded
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/final.stamp flow/views_constraints.tcl $(BACKEND_COMMON) $(SDC_FILES) \
    $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef $(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef
	$(call logged,MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_TIMED) $(OPENROAD) flow/views_constraints.tcl,views_sdc_$*)

# One session a corner, so that no corner's delays leak into another's
# model. Each writes the late model and the early one beside it.
define timing_model
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1)_early.lib &: $(VIEWS_WORK)/final.stamp \
    $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_$(2).spef flow/views_timing.tcl flow/common.tcl
	$$(call logged,CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  $$(VIEWS_TIMED) $$(OPENROAD) flow/views_timing.tcl,views_lib_$(1))
endef
$(eval $(call timing_model,slow,slow_1p08V_125C))
$(eval $(call timing_model,typ,typ_1p20V_25C))
$(eval $(call timing_model,fast,fast_1p32V_m40C))

# ============================================================================
# Reports
# ============================================================================

$(VIEWS_DIR)/spare_map.rpt: $(VIEWS_WORK)/final.stamp scripts/spare_map.tcl
	$(VIEWS_TIMED) sh scripts/spare_map.tcl $(VIEWS_BUILD)/6_final.odb $@

# Both supply reports read sign-off's IR analysis of the same database
VIEWS_IR := $(VIEWS_SIGNOFF)/report.json $(VIEWS_SIGNOFF)/ir/VDD.log $(VIEWS_SIGNOFF)/ir/VSS.log

$(VIEWS_DIR)/ir_drop.rpt: $(VIEWS_WORK)/final.stamp flow/views_power.tcl $(VIEWS_IR)
	$(VIEWS_TIMED) tclsh flow/views_power.tcl $(VIEWS_SIGNOFF) $(VIEWS_BUILD)/6_final.odb $@

$(VIEWS_DIR)/current_density.rpt: $(VIEWS_WORK)/final.stamp scripts/check_current_density.py $(VIEWS_IR)
	$(VIEWS_TIMED) python3 scripts/check_current_density.py $(VIEWS_SIGNOFF)/ir --odb $(VIEWS_BUILD)/6_final.odb \
	  --work $(VIEWS_WORK)/current_density --report $@.layers > $@.partial || { cat $@.partial; exit 1; }
	cat $@.layers >> $@.partial
	rm $@.layers
	mv $@.partial $@
	cat $@

# ============================================================================
# Checks of the views
# ============================================================================

.PHONY: views views-files check-abstract check-timing-model

check-abstract: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
	python3 scripts/check_abstract.py $(VIEWS_DIR)/$(TOP).lef --netlist $(VIEWS_DIR)/$(TOP).v \
	  --def $(VIEWS_BUILD)/6_final.def --config signoff/$(TOP).toml

# Every corner is compared, and a failing corner fails the target at the end
check-timing-model: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_phys.v
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  sh scripts/check_timing_model.tcl $$corner $(VIEWS_DIR) > $(LOGS)/check_timing_model_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -v '^\[' $(LOGS)/check_timing_model_$$corner.log | tail -n 11; \
	done; \
	if [ -n "$$failed" ]; then echo "check_timing_model failed at:$$failed"; exit 1; fi

views-files: $(VIEWS_FILES) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_phys.v

views: views-files
	@cat $(LOGS)/views_time.log
	@ls -l $(VIEWS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	$(MAKE) --no-print-directory check-timing-model || status=1; \
	exit $$status

.DEFAULT_GOAL := $(VIEWS_SAVED_GOAL)
