# ==============================================================================
# bench_seeds.mk : bench runs over starts, simulators and core periods
# ==============================================================================
# Every run is simulated again on each call, as in grant_seeds.mk. The
# Verilator model is built once, with the flags of grant_check.mk and the
# project's own cell models, and serves every start and period.

.PHONY: bench-seeds bench-seeds-short bench-seeds-bad bench-seeds-logs

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

BENCH_SEEDS         ?= 1 2 3 4 5 6 7 8 9 10
BENCH_PERIODS       ?= $(CORE_PERIOD_NS) 1.000 1.053
BENCH_SIMULATORS    ?= verilator simulator
BENCH_TESTS         ?= $(DESIGN_TESTS)
BENCH_WALL_S        ?= 600
BENCH_SIM_THREADS   ?= 1
BENCH_TARGET        ?= bench-seeds

BENCH_SEEDS_DIR     ?= $(BUILD)/bench_seeds
BENCH_SEEDS_MODEL   := $(BUILD)/bench_seeds_model/obj/bench
BENCH_SEEDS_LOGS    := $(foreach simulator,$(BENCH_SIMULATORS),$(foreach period,$(BENCH_PERIODS),\
                         $(foreach test,$(BENCH_TESTS),$(foreach seed,$(BENCH_SEEDS),\
                           $(BENCH_SEEDS_DIR)/$(simulator)/$(period)/$(test)/seed_$(seed).log))))

# The exit status and wall time go into seed_N.status, and the table reads
# both, so a crash or a time-out fails there rather than here. The period
# goes last, as in the sign-off's runs.
define bench_seeds_run
	@mkdir -p $(dir $1)
	@rm -f $(1:.log=.status)
	@start=$$(date +%s); timeout -k 30 $(BENCH_WALL_S) $2 > $1 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(1:.log=.status)
endef

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------
$(BENCH_SEEDS_MODEL): $(RTL) $(BENCH_FILES) $(VERILATOR_MODELS)
	@mkdir -p $(dir $@)
	@echo "bench-seeds: building the bench in Verilator"
	@$(VERILATOR_BENCH) --Mdir $(dir $@) -o bench $(VERILATOR_MODELS) $(RTL) $(BENCH_FILES) \
	  > $(dir $@)../build.log 2>&1 || { grep -m 5 "%Error" $(dir $@)../build.log; echo "bench-seeds: FAIL the Verilator build"; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# The stem is TEST/seed_N, one rule for each simulator and period.
bench_seed = $(patsubst seed_%,%,$(notdir $*))

define bench_seeds_rules
$(BENCH_SEEDS_DIR)/verilator/$1/%.log: $(BENCH_SEEDS_MODEL) FORCE
	$$(call bench_seeds_run,$$@,$(BENCH_SEEDS_MODEL) +verilator+seed+$$(bench_seed) +seed=$$(bench_seed) \
	  +test=$$(*D) +period_ns=$1)

$(BENCH_SEEDS_DIR)/simulator/$1/%.log: $(LVT_CELLS) FORCE
	$$(call bench_seeds_run,$$@,$$(SIM_RUN) gtt_tb $$(SIM_MODELS) $(RTL) $(BENCH_FILES) \
	  +seed=$$(bench_seed) +test=$$(*D) +period_ns=$1)
endef

$(foreach period,$(BENCH_PERIODS),$(eval $(call bench_seeds_rules,$(period))))

# The project's simulator simulates on one thread, and make's jobs set how
# many runs go side by side. Its build before each run still spreads over
# about four cores for a second or two.
$(BENCH_SEEDS_DIR)/simulator/%.log: THREADS = $(BENCH_SIM_THREADS)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
BENCH_SEEDS_TABLE := python3 tests/seeds/bench_seeds.py --limits signoff/gtt.limits.toml

bench-seeds-logs: $(BENCH_SEEDS_LOGS)

bench-seeds: bench-seeds-logs
	@set -o pipefail; $(BENCH_SEEDS_TABLE) --folder $(BENCH_SEEDS_DIR) --tests $(BENCH_TESTS) --seeds $(BENCH_SEEDS) \
	  --simulators $(BENCH_SIMULATORS) --periods $(BENCH_PERIODS) \
	  --target $(BENCH_TARGET) --csv $(BENCH_SEEDS_DIR)/runs.csv --margins $(BENCH_SEEDS_DIR)/margins.csv \
	  --rst $(BENCH_SEEDS_DIR)/bench_seeds.rst | tee $(BENCH_SEEDS_DIR)/summary.txt

# The project's simulator alone, two starts, every period. It needs no
# model build, which keeps the short form within a few minutes from an
# empty build folder.
bench-seeds-short:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory bench-seeds BENCH_SEEDS="1 2" BENCH_SIMULATORS=simulator \
	    BENCH_SEEDS_DIR=$(BUILD)/bench_seeds_short BENCH_TARGET=bench-seeds-short; status=$$?; \
	  echo "bench-seeds-short: $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case is a copy of a passing Verilator log and status of the latency
# run, altered in one way, and must fail with its own reason. The untouched
# copy must pass.
BENCH_BAD             := $(BUILD)/bench_seeds_bad
BENCH_BAD_TEST        := latency
BENCH_BAD_SEED        := 1
BENCH_BAD_PERIOD      := $(firstword $(BENCH_PERIODS))
BENCH_BAD_RUN         := verilator/$(BENCH_BAD_PERIOD)/$(BENCH_BAD_TEST)/seed_$(BENCH_BAD_SEED)
BENCH_BAD_SOURCE      := $(BENCH_BAD)/source/$(BENCH_BAD_RUN).log
BENCH_BAD_CASES       := good error verdict crash timeout unparsed negative figure missing

BENCH_BAD_EDIT_good     := cat
BENCH_BAD_EDIT_error    := sed -e 's/^BENCH PASS/ERROR: cycle 900: latency probe: no response within 100 cycles\nBENCH PASS/'
BENCH_BAD_EDIT_verdict  := sed -e '/^BENCH PASS/d'
BENCH_BAD_EDIT_crash    := cat
BENCH_BAD_EDIT_timeout  := cat
BENCH_BAD_EDIT_unparsed := sed -e '0,/^MARGIN wait_latency_probe/s/^\(MARGIN wait_latency_probe\) \(-\?[0-9]*\)/\1 \2 cycles/'
BENCH_BAD_EDIT_negative := sed -e '0,/^MARGIN wait_latency_probe/s/^\(MARGIN wait_latency_probe\) -\?[0-9]*/\1 -3/'
BENCH_BAD_EDIT_figure   := sed -e 's/^FIGURE hit_latency_cycles [0-9]*/FIGURE hit_latency_cycles 9/'
BENCH_BAD_EDIT_missing  := cat

BENCH_BAD_REASON_error    := ERROR line
BENCH_BAD_REASON_verdict  := no BENCH PASS
BENCH_BAD_REASON_crash    := exit 139
BENCH_BAD_REASON_timeout  := timed out
BENCH_BAD_REASON_unparsed := unparsed MARGIN line
BENCH_BAD_REASON_negative := margin wait_latency_probe -3 without an ERROR line
BENCH_BAD_REASON_figure   := hit_latency_cycles 9 misses the goal
BENCH_BAD_REASON_missing  := no log or status

$(BENCH_BAD_SOURCE): $(BENCH_SEEDS_MODEL) FORCE
	$(call bench_seeds_run,$@,$(BENCH_SEEDS_MODEL) +verilator+seed+$(BENCH_BAD_SEED) +seed=$(BENCH_BAD_SEED) \
	  +test=$(BENCH_BAD_TEST) +period_ns=$(BENCH_BAD_PERIOD))

BENCH_BAD_TABLE := $(BENCH_SEEDS_TABLE) --tests $(BENCH_BAD_TEST) --seeds $(BENCH_BAD_SEED) --periods $(BENCH_BAD_PERIOD) \
                  --simulators verilator --target bench-seeds-bad

bench-seeds-bad: $(BENCH_BAD_SOURCE)
	@rm -rf $(BENCH_BAD)/cases
	@$(foreach case,$(BENCH_BAD_CASES), \
	  mkdir -p $(dir $(BENCH_BAD)/cases/$(case)/$(BENCH_BAD_RUN)) && \
	  $(BENCH_BAD_EDIT_$(case)) $< > $(BENCH_BAD)/cases/$(case)/$(BENCH_BAD_RUN).log && \
	  cp $(<:.log=.status) $(BENCH_BAD)/cases/$(case)/$(BENCH_BAD_RUN).status &&) true
	@echo "139 3" > $(BENCH_BAD)/cases/crash/$(BENCH_BAD_RUN).status
	@echo "124 $(BENCH_WALL_S)" > $(BENCH_BAD)/cases/timeout/$(BENCH_BAD_RUN).status
	@rm $(BENCH_BAD)/cases/missing/$(BENCH_BAD_RUN).status
	@$(BENCH_BAD_TABLE) --folder $(BENCH_BAD)/cases/good > $(BENCH_BAD)/good.txt \
	  || { cat $(BENCH_BAD)/good.txt; echo "bench-seeds-bad: FAIL the untouched log does not pass"; exit 1; }
	@$(foreach case,$(filter-out good,$(BENCH_BAD_CASES)), \
	  $(BENCH_BAD_TABLE) --folder $(BENCH_BAD)/cases/$(case) > $(BENCH_BAD)/$(case).txt \
	    && { echo "bench-seeds-bad: FAIL the table passed the $(case) input"; exit 1; }; \
	  grep -q "^bench-seeds: FAIL .*: $(BENCH_BAD_REASON_$(case))" $(BENCH_BAD)/$(case).txt \
	    || { cat $(BENCH_BAD)/$(case).txt; echo "bench-seeds-bad: FAIL the $(case) input failed for another reason"; exit 1; }; \
	  grep "^bench-seeds: FAIL" $(BENCH_BAD)/$(case).txt;)
	@echo "bench-seeds-bad: PASS the table failed on all $(words $(filter-out good,$(BENCH_BAD_CASES))) bad inputs"
