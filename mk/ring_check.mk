# ==============================================================================
# ring_check.mk : ring run over core periods, seeds and simulators
# ==============================================================================
# The ring run judges every STATUS read against the tag clear seen at the
# ports, with a host that polls from the third ring cycle after the ring
# reset. These targets repeat the run at each core period in Verilator and in
# the project's simulator, and once on register blocks that show init done
# during the clear, where it must fail with that message.

.PHONY: ring-check ring-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
RING_CHECK           := $(BUILD)/ring_check
RING_CHECK_PERIODS   ?= $(CORE_PERIOD_NS) 1.000 1.053
RING_CHECK_SEEDS     ?= 1 2 3 4 5 6 7 8 9 10
RING_CHECK_SIM_SEEDS ?= 1 2 3
RING_CHECK_WALL_S    ?= 300


# The bad input is the faulty register block, one run at the design period
RING_CHECK_FAULTY    := tests/cases/gtt_regs_faulty.sv
RING_CHECK_BAD_RTL   := $(filter-out rtl/gtt_regs.sv,$(RTL)) $(RING_CHECK_FAULTY)
RING_CHECK_BAD_RUNS  := $(CORE_PERIOD_NS)_1
RING_CHECK_MESSAGE   := during the tag clear, expected 00000008

ring_check_runs       = $(foreach period,$(RING_CHECK_PERIODS),$(foreach seed,$1,$(period)_$(seed)))

# ------------------------------------------------------------------------------
# Builds and runs of one RTL set
# ------------------------------------------------------------------------------
# $1 folder, $2 RTL files. A run is named PERIOD_SEED, and it writes its exit
# status and wall time into its .status file for the check to read.
define ring_check_rules
$1/verilator/obj/bench: $2 $(BENCH_FILES) $(VERILATOR_MODELS)
	@mkdir -p $1/verilator
	@echo "ring-check: building the bench in Verilator into $1/verilator"
	@$(VERILATOR_BENCH) --Mdir $1/verilator/obj -o bench $(VERILATOR_MODELS) $2 \
	  $(BENCH_FILES) > $1/verilator/build.log 2>&1 \
	  || { grep -m 5 "%Error" $1/verilator/build.log; echo "ring-check: FAIL the Verilator build"; exit 1; }

$1/verilator/%.log: $1/verilator/obj/bench FORCE
	@rm -f $1/verilator/$$*.status
	@run=$$*; start=$$$$(date +%s); \
	  timeout $(RING_CHECK_WALL_S) $1/verilator/obj/bench +verilator+seed+$$$${run#*_} +seed=$$$${run#*_} +test=ring \
	    +period_ns=$$$${run%_*} > $$@ 2>&1; \
	  echo "$$$$? $$$$(( $$$$(date +%s) - start ))" > $1/verilator/$$*.status

$1/simulator/%.log: $2 $(BENCH_FILES) $(LVT_CELLS) FORCE
	@mkdir -p $1/simulator
	@rm -f $1/simulator/$$*.status
	@run=$$*; start=$$$$(date +%s); \
	  timeout $(RING_CHECK_WALL_S) $$(SIM_RUN) gtt_tb $(SIM_MODELS) $2 $(BENCH_FILES) \
	    +seed=$$$${run#*_} +test=ring +period_ns=$$$${run%_*} > $$@ 2>&1; \
	  echo "$$$$? $$$$(( $$$$(date +%s) - start ))" > $1/simulator/$$*.status
endef

$(eval $(call ring_check_rules,$(RING_CHECK)/rtl,$(RTL)))
$(eval $(call ring_check_rules,$(RING_CHECK)/bad,$(RING_CHECK_BAD_RTL)))

RING_CHECK_LOGS     := $(foreach run,$(call ring_check_runs,$(RING_CHECK_SEEDS)),$(RING_CHECK)/rtl/verilator/$(run).log) \
                       $(foreach run,$(call ring_check_runs,$(RING_CHECK_SIM_SEEDS)),$(RING_CHECK)/rtl/simulator/$(run).log)
RING_CHECK_BAD_LOGS := $(foreach run,$(RING_CHECK_BAD_RUNS),$(RING_CHECK)/bad/verilator/$(run).log $(RING_CHECK)/bad/simulator/$(run).log)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
ring-check: $(RING_CHECK_LOGS)
	@set -o pipefail; python3 tests/ring/ring_check.py --folder $(RING_CHECK)/rtl \
	  --verilator $(call ring_check_runs,$(RING_CHECK_SEEDS)) --simulator $(call ring_check_runs,$(RING_CHECK_SIM_SEEDS)) \
	  | tee $(RING_CHECK)/rtl/summary.txt

ring-check-bad: $(RING_CHECK_BAD_LOGS)
	@set -o pipefail; python3 tests/ring/ring_check.py --folder $(RING_CHECK)/bad \
	  --verilator $(RING_CHECK_BAD_RUNS) --simulator $(RING_CHECK_BAD_RUNS) --bad "$(RING_CHECK_MESSAGE)" \
	  | tee $(RING_CHECK)/bad/summary.txt
