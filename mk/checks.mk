# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

CHECK_BUILD   := build/$(TOP)
CHECK_WORK    := $(CHECK_BUILD)/checks
CHECK_DB      ?= $(CHECK_BUILD)/6_final.odb
CHECK_SIGNOFF ?= build/signoff/$(TOP)
CHECK_CONFIG  ?= signoff/$(TOP).toml

CHECK_TARGETS := check-scan-shift check-reset-xcheck check-spares check-decap \
                 check-current-density check-taps

# Checks that read only the layout, run beside sign-off by make signoff;
# the current density check reads sign-off's IR files and comes after it.
CHECK_LAYOUT_TARGETS := $(filter-out check-current-density,$(CHECK_TARGETS))

.PHONY: checks $(CHECK_TARGETS)

# ============================================================================
# One target per check
# ============================================================================

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECK_DB) --work $(CHECK_WORK)/scan_shift

check-reset-xcheck:
	python3 scripts/reset_xcheck.py --work $(CHECK_WORK)/reset_xcheck_rtl
	python3 scripts/reset_xcheck.py $(CHECK_DB) --work $(CHECK_WORK)/reset_xcheck_netlist

check-spares:
	sh scripts/check_spares.tcl $(CHECK_DB)

check-decap:
	sh scripts/check_decap.tcl $(CHECK_DB)

check-current-density:
	python3 scripts/check_current_density.py $(CHECK_SIGNOFF)/ir --odb $(CHECK_DB) \
	  --work $(CHECK_WORK)/current_density

check-taps:
	sh scripts/check_taps.tcl $(CHECK_DB) $(CHECK_CONFIG)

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
