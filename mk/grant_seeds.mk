# ==============================================================================
# grant_seeds.mk : workload grant_pct on ten seeds, with idle reasons
# ==============================================================================
# The RTL folder can be pointed at a copy (GRANT_SEEDS_RTL=DIR), whose logs
# then go to a folder of its own name. Every seed is simulated again on each
# call, because a log from other RTL in the same folder would look current.

.PHONY: grant-seeds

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
GRANT_SEEDS_BENCH  := tb/gtt_ref_model.sv tb/gtt_tb_axi_memory.sv tb/gtt_tb.sv tests/grant/grant_observer.sv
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
	    $(GRANT_SEEDS_FILES) $(GRANT_SEEDS_BENCH) +test=workload +seed=$* > $@ 2>&1; \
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
