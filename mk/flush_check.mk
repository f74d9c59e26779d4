# ==============================================================================
# flush_check.mk : bench checks on faulty walker copies
# ==============================================================================
# Each target patches a copy of the walker with one fault, builds the bench in
# Verilator with that copy in place of the good one and runs one bench run
# once. It passes only when the run ends in BENCH FAIL with the message of the
# check under test.

.PHONY: flush-check-bad reuse-check-bad turns-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
FLUSH_CHECK        := $(BUILD)/flush_check
FLUSH_CHECK_WALL_S ?= 300

# Other contexts' misses parked until the flush ends
FLUSH_CHECK_FAULT_flush-check-bad   := hold
FLUSH_CHECK_RUN_flush-check-bad     := flush
FLUSH_CHECK_MESSAGE_flush-check-bad := ^ERROR: .*miss [0-9]+ of another context in the flushing client not answered during the flush
# Every walk held 250 cycles before its fill
FLUSH_CHECK_FAULT_reuse-check-bad   := stall
FLUSH_CHECK_RUN_reuse-check-bad     := flush
FLUSH_CHECK_MESSAGE_reuse-check-bad := ^ERROR: .*reuse page walk: (not )?answered [0-9]+ cycles after its first read
# Every parked miss woken by any answer, and the scan going on from the last
# miss scanned
FLUSH_CHECK_FAULT_turns-check-bad   := turns
FLUSH_CHECK_RUN_turns-check-bad     := faults
FLUSH_CHECK_MESSAGE_turns-check-bad := ^ERROR: .*fault turns: client [0-9]+ (answered|still waiting) after [0-9]+ answers|^ERROR: .*fault turns: client [0-9]+ got [0-9]+ answers

# ------------------------------------------------------------------------------
# Patch, build and run
# ------------------------------------------------------------------------------
# $1 target, $2 fault, $3 bench run
define flush_check_rules
$(FLUSH_CHECK)/$2/gtt_walker.sv: rtl/gtt_walker.sv tests/cases/gtt_walker_$2_faulty.patch
	@mkdir -p $(FLUSH_CHECK)/$2
	@rm -f $$@ $(FLUSH_CHECK)/$2/patch.rej
	@patch -s --fuzz=0 --no-backup-if-mismatch -r $(FLUSH_CHECK)/$2/patch.rej -o - \
	  rtl/gtt_walker.sv tests/cases/gtt_walker_$2_faulty.patch > $$@ 2> $(FLUSH_CHECK)/$2/patch.log \
	  || { cat $(FLUSH_CHECK)/$2/patch.log; rm -f $$@; echo "$1: FAIL gtt_walker_$2_faulty.patch does not apply"; exit 1; }

$(FLUSH_CHECK)/$2/obj/bench: $(FLUSH_CHECK)/$2/gtt_walker.sv $(VERILATOR_MODELS) $(RTL) $(BENCH_FILES)
	@echo "$1: building the bench in Verilator with gtt_walker_$2_faulty.patch"
	@$(VERILATOR_BENCH) --Mdir $(FLUSH_CHECK)/$2/obj -o bench \
	  $(VERILATOR_MODELS) $(filter-out rtl/gtt_walker.sv,$(RTL)) $(FLUSH_CHECK)/$2/gtt_walker.sv $(BENCH_FILES) \
	  > $(FLUSH_CHECK)/$2/build.log 2>&1 || { grep -m 5 "%Error" $(FLUSH_CHECK)/$2/build.log; echo "$1: FAIL the Verilator build"; exit 1; }

$1: $(FLUSH_CHECK)/$2/obj/bench
	@timeout $(FLUSH_CHECK_WALL_S) $$< +verilator+seed+1 +test=$3 +period_ns=$(CORE_PERIOD_NS) > $(FLUSH_CHECK)/$2/$3.log 2>&1; \
	  status=$$$$?; log=$(FLUSH_CHECK)/$2/$3.log; \
	  grep -E "$(FLUSH_CHECK_MESSAGE_$1)|^BENCH (PASS|FAIL)" $$$$log | head -5; \
	  if ! grep -q "^BENCH FAIL" $$$$log; then echo "$1: FAIL the $3 run did not fail (exit $$$$status)"; exit 1; fi; \
	  if ! grep -Eq "$(FLUSH_CHECK_MESSAGE_$1)" $$$$log; then echo "$1: FAIL the $3 run failed for another reason"; exit 1; fi; \
	  echo "$1: PASS the $3 run failed on gtt_walker_$2_faulty.patch with the check's message"
endef

$(foreach target,flush-check-bad reuse-check-bad turns-check-bad,\
  $(eval $(call flush_check_rules,$(target),$(FLUSH_CHECK_FAULT_$(target)),$(FLUSH_CHECK_RUN_$(target)))))
