# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

CHECK_BUILD   := build/$(TOP)
CHECK_WORK    := $(CHECK_BUILD)/checks
CHECK_DB      ?= $(CHECK_BUILD)/6_final.odb
CHECK_DEF     ?= $(basename $(CHECK_DB)).def
CHECK_SIGNOFF ?= build/signoff/$(TOP)
CHECK_CONFIG  ?= signoff/$(TOP).toml

CHECK_TARGETS := check-scan-shift check-reset-xcheck check-spares check-decap \
                 check-current-density check-taps check-gated-resets \
                 check-route-connectivity

# Checks that need no sign-off results, run beside sign-off by make signoff;
# the current density check reads sign-off's IR files and comes after it.
CHECK_LAYOUT_TARGETS := $(filter-out check-current-density,$(CHECK_TARGETS))

.PHONY: checks $(CHECK_TARGETS)

# ============================================================================
# One target per check
# ============================================================================

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECK_DB) --work $(CHECK_WORK)/scan_shift

# The RTL half needs no layout and runs in CI as well.
.PHONY: check-reset-xcheck-rtl
check-reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --work $(CHECK_WORK)/reset_xcheck_rtl

check-reset-xcheck: check-reset-xcheck-rtl
	python3 scripts/reset_xcheck.py $(CHECK_DB) --work $(CHECK_WORK)/reset_xcheck_netlist

check-spares:
	sh scripts/check_spares.tcl $(CHECK_DB)

check-decap:
	sh scripts/check_decap.tcl $(CHECK_DB)

check-current-density:
	python3 scripts/check_current_density.py $(CHECK_SIGNOFF)/ir --odb $(CHECK_DB) \
	  --work $(CHECK_WORK)/current_density

# Every routed net joins all its pins (the DEF beside CHECK_DB).
check-route-connectivity:
	python3 scripts/check_route_connectivity.py $(CHECK_DEF) \
	  --report $(CHECK_WORK)/route_connectivity.rpt

# The check on its two cases: one net as the first detailed route wrote it,
# and as run 15's first ECO round wrote it back, open.
.PHONY: check-route-connectivity-cases
check-route-connectivity-cases:
	python3 scripts/check_route_connectivity.py tests/cases/connectivity/good.def
	! python3 scripts/check_route_connectivity.py tests/cases/connectivity/bad.def

check-taps:
	sh scripts/check_taps.tcl $(CHECK_DB) $(CHECK_CONFIG)

# The committed table must match the one written from the current netlist.
check-gated-resets: $(CHECK_BUILD)/1_synth.v
	$(GATED_RESETS) --table $(CHECK_WORK)/gated_resets.rst --expect doc/gated_resets.rst

# ============================================================================
# Registers behind clock gates
# ============================================================================

GATED_RESETS_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
GATED_RESETS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(GATED_RESETS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

GATED_RESETS = python3 scripts/gated_resets.py $(CHECK_BUILD)/1_synth.v --design design.json \
  $(addprefix --liberty ,$(GATED_RESETS_LIBERTY)) --hold scan_mode=0 --hold scan_en=0

.PHONY: gated-resets-table
gated-resets-table: $(CHECK_BUILD)/1_synth.v
	$(GATED_RESETS) --table doc/gated_resets.rst

# ============================================================================
# Utilization report
# ============================================================================

# Reports both definitions on CHECK_DB and judges nothing
.PHONY: utilization
utilization:
	sh scripts/utilization.tcl $(CHECK_DB) $(CHECK_SIGNOFF)

# ============================================================================
# All checks
# ============================================================================

# Every check runs, and the failed ones are listed at the end.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

.DEFAULT_GOAL := $(CHECKS_SAVED_GOAL)
