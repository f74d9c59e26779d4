# ==============================================================================
# grant_check.mk : bank grant check over every bench run
# ==============================================================================
# The bank asserts the rule in every bench run. The counts of checked and
# lost cycles come from a checker bound into the banks, which the sign-off's
# bench rules forbid, so it stays out of design.json. These targets run every
# test that design.json lists on the RTL in Verilator and in the project's
# simulator, with the counting checker in.

.PHONY: grant-check grant-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
GRANT_CHECK         := $(BUILD)/grant_check
GRANT_CHECK_FILE    := tb/gtt_grant_check.sv
GRANT_CHECK_WALL_S  ?= 600


# The bad input is a faulty arbiter in place of the good one, and one short
# run in which client traffic meets fills
GRANT_CHECK_FAULTY  := tests/cases/gtt_arbiter_faulty.sv
GRANT_CHECK_BAD_RTL := $(filter-out rtl/gtt_arbiter.sv,$(RTL)) $(GRANT_CHECK_FAULTY)
GRANT_CHECK_BAD_RUN := faults

# ------------------------------------------------------------------------------
# Builds and runs of one RTL set
# ------------------------------------------------------------------------------
# $1 folder, $2 RTL files, $3 tests. Every run writes its exit status and
# wall time into TEST.status, and the check reads both, so a crash or a
# time-out fails there rather than here.
define grant_check_rules
$1/verilator/obj/bench: $2 $(BENCH_FILES) $(GRANT_CHECK_FILE) $(VERILATOR_MODELS)
	@mkdir -p $1/verilator
	@echo "grant-check: building the bench in Verilator into $1/verilator"
	@$(VERILATOR_BENCH) --Mdir $1/verilator/obj -o bench $(VERILATOR_MODELS) $2 \
	  $(BENCH_FILES) $(GRANT_CHECK_FILE) > $1/verilator/build.log 2>&1 \
	  || { grep -m 5 "%Error" $1/verilator/build.log; echo "grant-check: FAIL the Verilator build"; exit 1; }

$1/verilator/%.log: $1/verilator/obj/bench FORCE
	@rm -f $1/verilator/$$*.status
	@start=$$$$(date +%s); \
	  timeout $(GRANT_CHECK_WALL_S) $1/verilator/obj/bench +verilator+seed+1 +test=$$* +period_ns=$(CORE_PERIOD_NS) \
	    > $$@ 2>&1; \
	  echo "$$$$? $$$$(( $$$$(date +%s) - start ))" > $1/verilator/$$*.status

$1/simulator/%.log: $2 $(BENCH_FILES) $(GRANT_CHECK_FILE) $(LVT_CELLS) FORCE
	@mkdir -p $1/simulator
	@rm -f $1/simulator/$$*.status
	@start=$$$$(date +%s); \
	  timeout $(GRANT_CHECK_WALL_S) $$(SIM_RUN) gtt_tb $(SIM_MODELS) $2 $(BENCH_FILES) $(GRANT_CHECK_FILE) \
	    +test=$$* +period_ns=$(CORE_PERIOD_NS) > $$@ 2>&1; \
	  echo "$$$$? $$$$(( $$$$(date +%s) - start ))" > $1/simulator/$$*.status

.PHONY: $1/logs
$1/logs: $(foreach test,$3,$1/verilator/$(test).log $1/simulator/$(test).log)
endef

$(eval $(call grant_check_rules,$(GRANT_CHECK)/rtl,$(RTL),$(DESIGN_TESTS)))
$(eval $(call grant_check_rules,$(GRANT_CHECK)/bad,$(GRANT_CHECK_BAD_RTL),$(GRANT_CHECK_BAD_RUN)))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
grant-check: $(GRANT_CHECK)/rtl/logs
	@set -o pipefail; python3 tests/grant/grant_check.py --folder $(GRANT_CHECK)/rtl --tests $(DESIGN_TESTS) \
	  | tee $(GRANT_CHECK)/rtl/summary.txt

grant-check-bad: $(GRANT_CHECK)/bad/logs
	@set -o pipefail; python3 tests/grant/grant_check.py --folder $(GRANT_CHECK)/bad --tests $(GRANT_CHECK_BAD_RUN) --bad \
	  | tee $(GRANT_CHECK)/bad/summary.txt
