# ==============================================================================
# flush_seeds.mk : flush run margins on ten seeds in two simulators
# ==============================================================================
# Every seed is simulated again on each call, as in grant_seeds.mk. The
# Verilator model is built once from the sign-off's bench files and options,
# with cell models of its own in place of the kit's.

.PHONY: flush-seeds flush-seeds-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
FLUSH_SEEDS        ?= 1 2 3 4 5 6 7 8 9 10
FLUSH_SEEDS_WALL_S ?= 900

FLUSH_SEEDS_DIR    := $(BUILD)/flush_seeds
FLUSH_SEEDS_SIM    := $(foreach seed,$(FLUSH_SEEDS),$(FLUSH_SEEDS_DIR)/sim/seed_$(seed).log)
FLUSH_SEEDS_VLT    := $(foreach seed,$(FLUSH_SEEDS),$(FLUSH_SEEDS_DIR)/verilator/seed_$(seed).log)
FLUSH_SEEDS_MODEL  := $(FLUSH_SEEDS_DIR)/verilator/obj/bench

# The exit status and wall time go into seed_N.status, and the check reads
# both, so that a crash or a time-out fails there rather than here.
define flush_seed_run
	@mkdir -p $(dir $1)
	@rm -f $(1:.log=.status)
	@start=$$(date +%s); timeout $(FLUSH_SEEDS_WALL_S) $2 > $1 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(1:.log=.status); \
	  read status seconds < $(1:.log=.status); \
	  line=$$(grep -m 1 -E "^NOTE: other context" $1); \
	  echo "flush-seeds: $(notdir $(patsubst %/,%,$(dir $1))) seed $3 exit $$status after $$seconds s: $${line:-no margin line}"
endef

# ------------------------------------------------------------------------------
# Project simulator, four states, kit cell models
# ------------------------------------------------------------------------------
$(FLUSH_SEEDS_DIR)/sim/seed_%.log: $(LVT_CELLS) FORCE
	$(call flush_seed_run,$@,$(SIM_RUN) gtt_tb $(CELL_MODELS) $(LVT_CELLS) $(wildcard tb/macros/*.sv) \
	  $(RTL) $(BENCH_FILES) +test=flush +seed=$* +period_ns=$(CORE_PERIOD_NS),$*)

# ------------------------------------------------------------------------------
# Verilator, random start from the same seed
# ------------------------------------------------------------------------------
$(FLUSH_SEEDS_MODEL): $(VERILATOR_MODELS) $(RTL) $(BENCH_FILES)
	@mkdir -p $(FLUSH_SEEDS_DIR)/verilator
	@echo "flush-seeds: building the Verilator model"
	@$(VERILATOR_BENCH) --Mdir $(dir $@) -o bench $^ \
	  > $(FLUSH_SEEDS_DIR)/verilator/build.log 2>&1 || { tail -20 $(FLUSH_SEEDS_DIR)/verilator/build.log; exit 1; }

$(FLUSH_SEEDS_DIR)/verilator/seed_%.log: $(FLUSH_SEEDS_MODEL) FORCE
	$(call flush_seed_run,$@,$(FLUSH_SEEDS_MODEL) +verilator+seed+$* +seed=$* +test=flush +period_ns=$(CORE_PERIOD_NS),$*)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
flush-seeds: $(FLUSH_SEEDS_SIM) $(FLUSH_SEEDS_VLT)
	@set -o pipefail; python3 tests/flush/flush_seeds.py --folder $(FLUSH_SEEDS_DIR) \
	  --seeds $(FLUSH_SEEDS) | tee $(FLUSH_SEEDS_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case is a copy of a passing Verilator log or status, altered in one
# way, and must fail with its own reason. The untouched copy must pass.
FLUSH_SEEDS_BAD        := $(FLUSH_SEEDS_DIR)/bad
FLUSH_SEEDS_BAD_SEED   ?= 1
FLUSH_SEEDS_BAD_CASES  := good late unanswered cut crash slow
FLUSH_SEEDS_LATE_LINE  := ERROR: cycle 6078: miss 6 of another context in the flushing client not answered during the flush
FLUSH_SEEDS_FIRST_MISS := 0,/^MARGIN flush_other_context/s/^MARGIN flush_other_context .*/MARGIN flush_other_context -78/
FLUSH_BAD_EDIT_good       := cat
FLUSH_BAD_EDIT_late       := sed -e '$(FLUSH_SEEDS_FIRST_MISS)' \
                               -e 's/^BENCH PASS/$(FLUSH_SEEDS_LATE_LINE) (answered at 5918, undecided, last busy sample 5840, first idle sample 5959)\nBENCH FAIL (1 errors)/'
FLUSH_BAD_EDIT_unanswered := sed -e '$(FLUSH_SEEDS_FIRST_MISS)' \
                               -e 's/^BENCH PASS/$(FLUSH_SEEDS_LATE_LINE) (not answered, last busy sample 5840, first idle sample 5959)\nBENCH FAIL (1 errors)/'
FLUSH_BAD_EDIT_cut        := sed -e '/^MARGIN flush_other_context/d'
FLUSH_BAD_EDIT_crash      := cat
FLUSH_BAD_EDIT_slow       := sed -e 's/^MARGIN reuse_walk .*/MARGIN reuse_walk -20/' \
                               -e 's/^BENCH PASS/ERROR: cycle 3410: reuse page walk: answered 270 cycles after its first read at 3140, bound 250\nBENCH FAIL (1 errors)/'
FLUSH_BAD_REASON_late       := miss answered 78 cycles after the last busy sample
FLUSH_BAD_REASON_unanswered := miss 6 not answered
FLUSH_BAD_REASON_cut        := 0 flush_other_context margins, expected 9
FLUSH_BAD_REASON_crash      := exit 139 after BENCH PASS
FLUSH_BAD_REASON_slow       := reuse-page walk 20 cycles over its bound

flush-seeds-bad: $(FLUSH_SEEDS_DIR)/verilator/seed_$(FLUSH_SEEDS_BAD_SEED).log
	@rm -rf $(FLUSH_SEEDS_BAD)
	@$(foreach case,$(FLUSH_SEEDS_BAD_CASES), \
	  mkdir -p $(FLUSH_SEEDS_BAD)/$(case) && \
	  $(FLUSH_BAD_EDIT_$(case)) $< > $(FLUSH_SEEDS_BAD)/$(case)/seed_$(FLUSH_SEEDS_BAD_SEED).log && \
	  cp $(<:.log=.status) $(FLUSH_SEEDS_BAD)/$(case)/seed_$(FLUSH_SEEDS_BAD_SEED).status &&) true
	@echo "139 3" > $(FLUSH_SEEDS_BAD)/crash/seed_$(FLUSH_SEEDS_BAD_SEED).status
	@python3 tests/flush/flush_seeds.py --folder $(FLUSH_SEEDS_BAD) --seeds $(FLUSH_SEEDS_BAD_SEED) --runs good \
	  > $(FLUSH_SEEDS_BAD)/good.txt || { cat $(FLUSH_SEEDS_BAD)/good.txt; echo "flush-seeds-bad: FAIL the untouched log does not pass"; exit 1; }
	@$(foreach case,$(filter-out good,$(FLUSH_SEEDS_BAD_CASES)), \
	  python3 tests/flush/flush_seeds.py --folder $(FLUSH_SEEDS_BAD) --seeds $(FLUSH_SEEDS_BAD_SEED) --runs $(case) \
	    > $(FLUSH_SEEDS_BAD)/$(case).txt && { echo "flush-seeds-bad: FAIL the check passed on the $(case) input"; exit 1; }; \
	  grep -q "^flush-seeds: FAIL $(case) seed $(FLUSH_SEEDS_BAD_SEED): $(FLUSH_BAD_REASON_$(case))" $(FLUSH_SEEDS_BAD)/$(case).txt \
	    || { cat $(FLUSH_SEEDS_BAD)/$(case).txt; echo "flush-seeds-bad: FAIL the $(case) input failed for another reason"; exit 1; }; \
	  grep "^flush-seeds: FAIL" $(FLUSH_SEEDS_BAD)/$(case).txt;)
	@echo "flush-seeds-bad: PASS the check failed on all $(words $(filter-out good,$(FLUSH_SEEDS_BAD_CASES))) bad inputs"
