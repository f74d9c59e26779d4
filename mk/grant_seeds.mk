# ==============================================================================
# grant_seeds.mk : workload grant_pct on ten seeds, lost grants and reasons
# ==============================================================================
# The RTL folder can be pointed at a copy (GRANT_SEEDS_RTL=DIR), whose logs
# then go to a folder of its own name. Every seed is simulated again on each
# call, because a log from other RTL in the same folder would look current.

.PHONY: grant-seeds grant-seeds-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
GRANT_SEEDS_RTL    ?= rtl
GRANT_SEEDS        ?= 1 2 3 4 5 6 7 8 9 10
GRANT_SEEDS_LIMIT  ?= 95
GRANT_SEEDS_WALL_S ?= 900

GRANT_SEEDS_DIR    := $(BUILD)/grant_seeds/$(notdir $(abspath $(GRANT_SEEDS_RTL)))
GRANT_SEEDS_FILES  := $(GRANT_SEEDS_RTL)/gtt_pkg.sv \
                      $(filter-out $(GRANT_SEEDS_RTL)/gtt_pkg.sv,$(sort $(wildcard $(GRANT_SEEDS_RTL)/*.sv)))
GRANT_SEEDS_BENCH  := $(BENCH_FILES) tb/gtt_grant_check.sv \
                      tests/grant/grant_observer.sv
GRANT_SEEDS_LOGS   := $(foreach seed,$(GRANT_SEEDS),$(GRANT_SEEDS_DIR)/seed_$(seed).log)

# ------------------------------------------------------------------------------
# One workload run a seed
# ------------------------------------------------------------------------------
# The exit status and wall time go into seed_N.status, and the check reads
# both, so a crash or a time-out fails there rather than here.
$(GRANT_SEEDS_DIR)/seed_%.log: $(LVT_CELLS) FORCE
	@mkdir -p $(GRANT_SEEDS_DIR)
	@rm -f $(GRANT_SEEDS_DIR)/seed_$*.status
	@start=$$(date +%s); \
	  timeout $(GRANT_SEEDS_WALL_S) $(SIM_RUN) gtt_tb $(CELL_MODELS) $(LVT_CELLS) $(wildcard tb/macros/*.sv) \
	    $(GRANT_SEEDS_FILES) $(GRANT_SEEDS_BENCH) +test=workload +seed=$* +period_ns=$(CORE_PERIOD_NS) > $@ 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(GRANT_SEEDS_DIR)/seed_$*.status; \
	  read status seconds < $(GRANT_SEEDS_DIR)/seed_$*.status; \
	  line=$$(grep -m 1 "^FIGURE grant_pct" $@); \
	  echo "grant-seeds: seed $* exit $$status after $$seconds s: $${line:-no figure}"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
grant-seeds: $(GRANT_SEEDS_LOGS)
	@set -o pipefail; python3 tests/grant/grant_seeds.py --folder $(GRANT_SEEDS_DIR) \
	  --seeds $(GRANT_SEEDS) --limit $(GRANT_SEEDS_LIMIT) | tee $(GRANT_SEEDS_DIR)/summary.txt

# The faulty arbiter of the grant check, on seed 1, must fail on lost grants
# even though its grant_pct stays above the limit
GRANT_SEEDS_BAD_RTL := $(BUILD)/faulty_rtl

grant-seeds-bad: FORCE
	@rm -rf $(GRANT_SEEDS_BAD_RTL) && mkdir -p $(GRANT_SEEDS_BAD_RTL) $(BUILD)/grant_seeds
	@cp $(RTL) $(GRANT_SEEDS_BAD_RTL)/ && cp tests/cases/gtt_arbiter_faulty.sv $(GRANT_SEEDS_BAD_RTL)/gtt_arbiter.sv
	@$(MAKE) --no-print-directory grant-seeds GRANT_SEEDS_RTL=$(GRANT_SEEDS_BAD_RTL) GRANT_SEEDS=1 \
	  > $(BUILD)/grant_seeds/bad.txt 2>&1; status=$$?; \
	  grep "FIGURE\|^grant-seeds: FAIL" $(BUILD)/grant_seeds/bad.txt; \
	  if [ $$status -eq 0 ]; then echo "grant-seeds-bad: FAIL the faulty arbiter passed"; exit 1; fi; \
	  grep -q "^grant-seeds: FAIL seed 1: the grant check fired" $(BUILD)/grant_seeds/bad.txt \
	    || { echo "grant-seeds-bad: FAIL the faulty arbiter failed, but not on the grant check"; exit 1; }; \
	  echo "grant-seeds-bad: PASS the faulty arbiter failed on lost grants"
