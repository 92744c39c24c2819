# ----------------------------------------------------------------------------
# random_start.mk : testbench runs from random initial state
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
RANDOM_START_SAVED_GOAL := $(.DEFAULT_GOAL)

RANDOM_START_WORK    := build/random_start
RANDOM_START_BENCH   := $(RANDOM_START_WORK)/obj/bench
RANDOM_START_SECONDS := 60

random_start_json = $(shell python3 -c "import json; design = json.load(open('design.json')); print($(1))")

# ============================================================================
# Runs
# ============================================================================

# Every run of the testbench, by its test name
RANDOM_START_TESTS := $(patsubst +test=%,%,$(call random_start_json,' '.join(design['bench']['plusargs'])))

RANDOM_START_SEEDS      := $(shell seq 1 8)
RANDOM_START_MORE_SEEDS := $(shell seq 1 16)

# The workload and the runs with resets take twice the seeds.
RANDOM_START_SEEDS_workload   := $(RANDOM_START_MORE_SEEDS)
RANDOM_START_SEEDS_reset_core := $(RANDOM_START_MORE_SEEDS)
RANDOM_START_SEEDS_reset_lite := $(RANDOM_START_MORE_SEEDS)
RANDOM_START_SEEDS_crossing   := $(RANDOM_START_MORE_SEEDS)
RANDOM_START_SEEDS_tap        := $(RANDOM_START_MORE_SEEDS)

random_start_seeds = $(or $(RANDOM_START_SEEDS_$(1)),$(RANDOM_START_SEEDS))

RANDOM_START_RESULTS := $(foreach test,$(RANDOM_START_TESTS),\
  $(foreach seed,$(call random_start_seeds,$(test)),$(RANDOM_START_WORK)/runs/$(test).$(seed).result))

# ============================================================================
# Sources
# ============================================================================

RANDOM_START_RTL    = $(call random_start_json,' '.join(design['files']))
RANDOM_START_TB     = $(call random_start_json,' '.join(design['bench']['files']))
RANDOM_START_PERIOD = $(call random_start_json,design['clocks'][0]['period_ns'])
RANDOM_START_MACROS = $(call random_start_json,' '.join(design['macros']))

# Each SRAM takes the flow's model of its macro, else the PDK's.
RANDOM_START_MODEL_DIRS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RANDOM_START_MODELS = \
  $(foreach macro,$(RANDOM_START_MACROS),$(firstword $(wildcard $(addsuffix /$(macro).v,$(RANDOM_START_MODEL_DIRS))))) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RANDOM_START_SOURCES = $(RANDOM_START_MODELS) tb/nvmc_kit_cells.sv $(RANDOM_START_RTL) $(RANDOM_START_TB)

# Variables and memories that nothing initializes, and every X that the
# design assigns, take random values at run time from the seed.
RANDOM_START_VERILATOR := verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-assign unique --x-initial unique --top-module nvmc_tb

# ============================================================================
# Bench build, runs and summary
# ============================================================================

.PHONY: random-start random-start-runs

$(RANDOM_START_BENCH): design.json mk/random_start.mk $(RANDOM_START_SOURCES)
	rm -rf $(RANDOM_START_WORK)/obj
	mkdir -p $(RANDOM_START_WORK)
	@for macro in $(RANDOM_START_MACROS); do \
	  case " $(RANDOM_START_MODELS) " in *"/$$macro.v "*) ;; \
	    *) echo "random-start: FAIL no simulation model of $$macro"; exit 1;; esac; \
	done
	$(RANDOM_START_VERILATOR) --Mdir $(RANDOM_START_WORK)/obj -o bench --build-jobs $(NUM_THREADS) \
	  $(RANDOM_START_SOURCES) > $(RANDOM_START_WORK)/build.log 2>&1 \
	  || { tail -n 30 $(RANDOM_START_WORK)/build.log; echo "random-start: FAIL the bench was not built"; exit 1; }

# A run passes when the simulator exits with 0 and the last line of the
# bench, Verilator's own report lines aside, is BENCH PASS.
$(RANDOM_START_WORK)/runs/%.result:
	@mkdir -p $(dir $@)
	@test=$(basename $*); seed=$(subst .,,$(suffix $*)); log=$(RANDOM_START_WORK)/runs/$*.log; \
	status=0; \
	timeout $(RANDOM_START_SECONDS) $(RANDOM_START_BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed \
	  +test=$$test +period_ns=$(RANDOM_START_PERIOD) > $$log 2>&1 || status=$$?; \
	verdict=fail; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; fi; \
	detail=""; \
	if [ $$verdict = fail ]; then \
	  detail="  exit $$status: $$({ grep -m 1 -E 'ERROR|Error|BENCH FAIL' $$log || tail -n 1 $$log; } | cut -c 1-100 || true)"; \
	fi; \
	printf '%-12s  seed %-3s  %s%s\n' $$test $$seed $$verdict "$$detail" > $@

random-start-runs: $(RANDOM_START_RESULTS)

# The runs are started afresh every time, in parallel up to NUM_THREADS, and
# a run that leaves no result counts as failed.
random-start: $(RANDOM_START_BENCH)
	@case "$(RANDOM_START_TESTS)" in *+*|"") \
	  echo "random-start: FAIL the runs of design.json are not all of the form +test=NAME"; exit 1;; esac
	rm -rf $(RANDOM_START_WORK)/runs
	$(MAKE) --no-print-directory -s -k -j $(NUM_THREADS) random-start-runs || true
	@passed=0; \
	for result in $(RANDOM_START_RESULTS); do \
	  if [ -f $$result ]; then cat $$result; else echo "$$(basename $$result .result)  fail  no result"; fi; \
	  if grep -q '  pass$$' $$result 2>/dev/null; then passed=$$((passed + 1)); fi; \
	done; \
	echo "random-start: $$passed of $(words $(RANDOM_START_RESULTS)) runs passed, logs in $(RANDOM_START_WORK)/runs"; \
	test $$passed -eq $(words $(RANDOM_START_RESULTS))

.DEFAULT_GOAL := $(RANDOM_START_SAVED_GOAL)
