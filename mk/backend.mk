# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, fill, GDS and sign-off
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
BACKEND_SAVED_GOAL := $(.DEFAULT_GOAL)

BACKEND_BUILD   := build/$(TOP)
BACKEND_COMMON  := flow/backend.tcl flow/common.tcl flow/config.mk
BACKEND_MODES   := func mbist shift
BACKEND_KEEPOUT  = $(shell awk '/^keep-out um/ {print $$3, $$4, $$5, $$6}' $(BACKEND_BUILD)/reports/2_floorplan.rpt)

# ============================================================================
# Content stamps
# ============================================================================

$(BACKEND_BUILD)/spares_decap.stamp: $(BACKEND_BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/spares_decap.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/cts.stamp: $(BACKEND_BUILD)/4_2_spares_decap.odb FORCE
	$(call stamp,$< flow/cts.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/grt.stamp: $(BACKEND_BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/grt_layers.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/grt_modes.stamp: $(BACKEND_BUILD)/6_1_grt_repair.odb FORCE
	$(call stamp,$< flow/grt_mode_hold.tcl flow/grt_layers.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/grt_antennas.stamp: $(BACKEND_BUILD)/6_1_grt_modes.odb FORCE
	$(call stamp,$< flow/grt_antennas.tcl flow/grt_layers.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/grt_final.stamp: $(BACKEND_BUILD)/6_1_grt_antennas.odb FORCE
	$(call stamp,$< flow/grt_final.tcl flow/grt_layers.tcl $(BACKEND_COMMON) $(SDC_FILES),SIGNAL_LAYERS=$(SIGNAL_LAYERS))

$(BACKEND_BUILD)/route.stamp: $(BACKEND_BUILD)/6_1_grt.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(BACKEND_COMMON),)

$(BACKEND_BUILD)/drt.stamp: $(BACKEND_BUILD)/6_2_route.odb FORCE
	$(call stamp,$< flow/antenna.tcl $(BACKEND_COMMON),)

$(BACKEND_BUILD)/fill.stamp: $(BACKEND_BUILD)/6_2_drt.odb FORCE
	$(call stamp,$< flow/fill.tcl $(BACKEND_COMMON),)

$(BACKEND_BUILD)/eco.stamp: $(BACKEND_BUILD)/6_3_fill.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/routed_repair.tcl $(BACKEND_COMMON) $(SDC_FILES),ECO_ROUNDS=$(ECO_ROUNDS))

$(BACKEND_BUILD)/final.stamp: $(BACKEND_BUILD)/6_4_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(BACKEND_COMMON),)

$(BACKEND_BUILD)/gds.stamp: $(BACKEND_BUILD)/6_final.odb FORCE
	$(call stamp,$(BACKEND_BUILD)/6_final.def flow/gds.py,KEEPOUT=$(BACKEND_KEEPOUT))

# ============================================================================
# Stages
# ============================================================================

$(BACKEND_BUILD)/4_2_spares_decap.odb: $(BACKEND_BUILD)/spares_decap.stamp
	$(call logged,$(OPENROAD) flow/spares_decap.tcl,4_2_spares_decap)
	sh scripts/check_spares.tcl $@
	sh scripts/check_decap.tcl $@

$(BACKEND_BUILD)/5_1_cts.odb: $(BACKEND_BUILD)/cts.stamp
	$(call logged,$(OPENROAD) flow/cts.tcl,5_1_cts)

# Up to three rounds of global route and timing repair, each in a session of
# its own; a round that finds every slack met writes a .clean mark and ends
# them. The test modes' repair, the antenna repair, and the repair of the
# diodes' nets with the row decap follow, each in a new session.
$(BACKEND_BUILD)/6_1_grt_repair.odb: $(BACKEND_BUILD)/grt.stamp
	rm -f $(BACKEND_BUILD)/6_1_grt_repair_*.clean
	input=5_1_cts; \
	for round in 1 2 3; do \
	  output=6_1_grt_repair_$$round; \
	  start=$$(date +%s); \
	  GRT_INPUT=$$input GRT_OUTPUT=$$output GRT_ROUND=$$round $(OPENROAD) flow/global_route.tcl \
	    > $(LOGS)/$$output.log 2>&1 || { tail -40 $(LOGS)/$$output.log; exit 1; }; \
	  echo "$$output $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/times.txt; \
	  input=$$output; \
	  if [ -e $(BACKEND_BUILD)/$$output.clean ]; then break; fi; \
	done; \
	cp $(BACKEND_BUILD)/$$input.odb $@

# Hold in the test modes, one session a mode
$(BACKEND_BUILD)/6_1_grt_modes.odb: $(BACKEND_BUILD)/grt_modes.stamp
	input=6_1_grt_repair; \
	for mode in $(filter-out func,$(BACKEND_MODES)); do \
	  output=6_1_grt_$$mode; \
	  start=$$(date +%s); \
	  MODE=$$mode GRT_INPUT=$$input GRT_OUTPUT=$$output $(OPENROAD) flow/grt_mode_hold.tcl \
	    > $(LOGS)/$$output.log 2>&1 || { tail -40 $(LOGS)/$$output.log; exit 1; }; \
	  echo "$$output $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/times.txt; \
	  input=$$output; \
	done; \
	cp $(BACKEND_BUILD)/$$input.odb $@

$(BACKEND_BUILD)/6_1_grt_antennas.odb: $(BACKEND_BUILD)/grt_antennas.stamp
	$(call logged,GRT_INPUT=6_1_grt_modes $(OPENROAD) flow/grt_antennas.tcl,6_1_grt_antennas)

# The diodes' nets are repaired on a fresh route in a session of their own.
$(BACKEND_BUILD)/6_1_grt.odb: $(BACKEND_BUILD)/grt_final.stamp
	$(call logged,$(OPENROAD) flow/grt_final.tcl,6_1_grt)

$(BACKEND_BUILD)/6_2_route.odb: $(BACKEND_BUILD)/route.stamp
	$(call logged,$(OPENROAD) flow/detail_route.tcl,6_2_route)

$(BACKEND_BUILD)/6_2_drt.odb: $(BACKEND_BUILD)/drt.stamp
	$(call logged,$(OPENROAD) flow/antenna.tcl,6_2_drt)
	python3 scripts/check_route_connectivity.py $(BACKEND_BUILD)/6_2_drt.def \
	  --report $(REPORTS)/6_2_drt_connectivity.rpt > /dev/null

$(BACKEND_BUILD)/6_3_fill.odb: $(BACKEND_BUILD)/fill.stamp
	$(call logged,$(OPENROAD) flow/fill.tcl,6_3_fill)

# Up to ECO_ROUNDS rounds of repair, each routed and extracted; a round that
# finds nothing to repair writes a .clean mark and ends them.
ECO_ROUNDS ?= 3
$(BACKEND_BUILD)/6_4_eco.odb: $(BACKEND_BUILD)/eco.stamp
	rm -f $(BACKEND_BUILD)/6_4_eco_*.clean
	input=6_3_fill; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=6_4_eco_$$round; \
	  start=$$(date +%s); \
	  ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl \
	    > $(LOGS)/$$output.log 2>&1 || { tail -40 $(LOGS)/$$output.log; exit 1; }; \
	  echo "$$output $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/times.txt; \
	  python3 scripts/check_route_connectivity.py $(BACKEND_BUILD)/$$output.def \
	    --report $(REPORTS)/$${output}_connectivity.rpt | tail -1 || exit 1; \
	  input=$$output; \
	  if [ -e $(BACKEND_BUILD)/$$output.clean ]; then break; fi; \
	done; \
	for suffix in def spef odb; do cp $(BACKEND_BUILD)/$$input.$$suffix $(BACKEND_BUILD)/6_4_eco.$$suffix; done

$(BACKEND_BUILD)/6_final.odb: $(BACKEND_BUILD)/final.stamp
	$(call logged,$(OPENROAD) flow/final.tcl,6_final)

$(BACKEND_BUILD)/6_final.gds: $(BACKEND_BUILD)/gds.stamp
	$(call logged,klayout -b -r flow/gds.py -rd def_file=$(BACKEND_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd keepout="$(BACKEND_KEEPOUT)" -rd top=$(TOP),6_final_gds)

$(BACKEND_BUILD)/6_final.png: $(BACKEND_BUILD)/6_final.odb flow/picture.py
	$(call logged,klayout -zz -rd def_file=$(BACKEND_BUILD)/6_final.def -rd png_file=$@ -rd width=900 -r flow/picture.py,6_final_picture)

# Timing of every mode at both corners, one session a mode
.PHONY: cts-reports final-reports
cts-reports: $(BACKEND_BUILD)/5_1_cts.odb
	for mode in $(BACKEND_MODES); do \
	  MODE=$$mode STAGE=5_1_cts DATABASE=5_1_cts.odb $(OPENROAD) flow/report.tcl > $(LOGS)/5_1_cts_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/5_1_cts_$$mode.log; exit 1; }; \
	  cat $(REPORTS)/5_1_cts_$$mode.rpt; \
	done

final-reports: $(BACKEND_BUILD)/6_final.odb
	for mode in $(BACKEND_MODES); do \
	  MODE=$$mode STAGE=6_final DATABASE=6_final.odb $(OPENROAD) flow/report.tcl > $(LOGS)/6_final_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/6_final_$$mode.log; exit 1; }; \
	  cat $(REPORTS)/6_final_$$mode.rpt; \
	done

# Clock insertion, skew, depth and slew of one database, by mode and corner
CLOCK_DB ?= $(BACKEND_BUILD)/5_1_cts.odb

.PHONY: clock-report
clock-report:
	@mkdir -p $(REPORTS)
	sh scripts/clock_report.tcl $(CLOCK_DB) | tee $(REPORTS)/$(notdir $(basename $(CLOCK_DB)))_clocks.rpt

.PHONY: cts spares_decap route fill eco final gds signoff
cts:          $(BACKEND_BUILD)/5_1_cts.odb cts-reports
spares_decap: $(BACKEND_BUILD)/4_2_spares_decap.odb
route:        $(BACKEND_BUILD)/6_2_drt.odb
fill:         $(BACKEND_BUILD)/6_3_fill.odb
eco:          $(BACKEND_BUILD)/6_4_eco.odb
final:        $(BACKEND_BUILD)/6_final.odb $(BACKEND_BUILD)/6_final.png final-reports
gds:          $(BACKEND_BUILD)/6_final.gds

# ============================================================================
# Sign-off
# ============================================================================

# Sign-off and the project's checks both run, and either failing fails. The
# checks of the layout alone run beside sign-off, in a log of their own.
# Sign-off writes its main figures to runs/signoff.csv, which is committed
# with the run's record. The hand-off views and their checks come last.
signoff: final gds
	status=0; \
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(CHECK_LAYOUT_TARGETS)" \
	  > $(LOGS)/checks_layout.log 2>&1 & layout=$$!; \
	start=$$(date +%s); \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(NUM_THREADS) --record || status=1; \
	echo "signoff $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/times.txt; \
	wait $$layout || status=1; \
	cat $(LOGS)/checks_layout.log; \
	$(MAKE) --no-print-directory check-current-density || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

.DEFAULT_GOAL := $(BACKEND_SAVED_GOAL)
