# ==============================================================================
# flush_check.mk : flush run checks on faulty walker copies
# ==============================================================================
# Each target builds the bench in Verilator with one faulty copy of the walker
# in place of the good one and runs the flush run once. It passes only when
# the run ends in BENCH FAIL with the message of the check under test.

.PHONY: flush-check-bad reuse-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
FLUSH_CHECK        := $(BUILD)/flush_check
FLUSH_CHECK_WALL_S ?= 300

# Other contexts' misses parked until the flush ends
FLUSH_CHECK_FAULT_flush-check-bad   := hold
FLUSH_CHECK_MESSAGE_flush-check-bad := ^ERROR: .*miss [0-9]+ of another context in the flushing client not answered during the flush
# Every walk held 250 cycles before its fill
FLUSH_CHECK_FAULT_reuse-check-bad   := stall
FLUSH_CHECK_MESSAGE_reuse-check-bad := ^ERROR: .*reuse page walk: (not )?answered [0-9]+ cycles after its first read

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
# $1 target, $2 fault
define flush_check_rules
$(FLUSH_CHECK)/$2/obj/bench: tests/cases/gtt_walker_$2_faulty.sv $(VERILATOR_MODELS) $(RTL) $(BENCH_FILES)
	@mkdir -p $(FLUSH_CHECK)/$2
	@echo "$1: building the bench in Verilator with gtt_walker_$2_faulty.sv"
	@$(VERILATOR_BENCH) --Mdir $(FLUSH_CHECK)/$2/obj -o bench \
	  $(VERILATOR_MODELS) $(filter-out rtl/gtt_walker.sv,$(RTL)) tests/cases/gtt_walker_$2_faulty.sv $(BENCH_FILES) \
	  > $(FLUSH_CHECK)/$2/build.log 2>&1 || { grep -m 5 "%Error" $(FLUSH_CHECK)/$2/build.log; echo "$1: FAIL the Verilator build"; exit 1; }

$1: $(FLUSH_CHECK)/$2/obj/bench
	@timeout $(FLUSH_CHECK_WALL_S) $$< +verilator+seed+1 +test=flush +period_ns=$(CORE_PERIOD_NS) > $(FLUSH_CHECK)/$2/flush.log 2>&1; \
	  status=$$$$?; log=$(FLUSH_CHECK)/$2/flush.log; \
	  grep -E "$(FLUSH_CHECK_MESSAGE_$1)|^BENCH (PASS|FAIL)" $$$$log | head -5; \
	  if ! grep -q "^BENCH FAIL" $$$$log; then echo "$1: FAIL the flush run did not fail (exit $$$$status)"; exit 1; fi; \
	  if ! grep -Eq "$(FLUSH_CHECK_MESSAGE_$1)" $$$$log; then echo "$1: FAIL the flush run failed for another reason"; exit 1; fi; \
	  echo "$1: PASS the flush run failed on gtt_walker_$2_faulty.sv with the check's message"
endef

$(foreach target,flush-check-bad reuse-check-bad,$(eval $(call flush_check_rules,$(target),$(FLUSH_CHECK_FAULT_$(target)))))
