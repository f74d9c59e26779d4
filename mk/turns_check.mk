# ==============================================================================
# turns_check.mk : fault turns check on a faulty walker copy
# ==============================================================================
# The faulty walker takes the place of the good one in a Verilator build of
# the bench. The target passes only when the faults run, which ends with the
# fault turns case, ends in BENCH FAIL with the message of the turns or
# fair-share check.

.PHONY: turns-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
TURNS_CHECK         := $(BUILD)/turns_check
TURNS_CHECK_WALL_S  ?= 300
TURNS_CHECK_FAULTY  := tests/cases/gtt_walker_turns_faulty.sv
TURNS_CHECK_RUN     := faults
TURNS_CHECK_MESSAGE := ^ERROR: .*fault turns: client [0-9]+ (answered|still waiting) after [0-9]+ answers|^ERROR: .*fault turns: client [0-9]+ got [0-9]+ answers

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
$(TURNS_CHECK)/obj/bench: $(TURNS_CHECK_FAULTY) $(VERILATOR_MODELS) $(RTL) $(BENCH_FILES)
	@mkdir -p $(TURNS_CHECK)
	@echo "turns-check-bad: building the bench in Verilator with $(notdir $(TURNS_CHECK_FAULTY))"
	@$(VERILATOR_BENCH) --Mdir $(TURNS_CHECK)/obj -o bench \
	  $(VERILATOR_MODELS) $(filter-out rtl/gtt_walker.sv,$(RTL)) $(TURNS_CHECK_FAULTY) $(BENCH_FILES) \
	  > $(TURNS_CHECK)/build.log 2>&1 || { grep -m 5 "%Error" $(TURNS_CHECK)/build.log; echo "turns-check-bad: FAIL the Verilator build"; exit 1; }

turns-check-bad: $(TURNS_CHECK)/obj/bench
	@log=$(TURNS_CHECK)/$(TURNS_CHECK_RUN).log; \
	  timeout $(TURNS_CHECK_WALL_S) $< +verilator+seed+1 +test=$(TURNS_CHECK_RUN) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -E "$(TURNS_CHECK_MESSAGE)|fault turns: answers|^BENCH (PASS|FAIL)" $$log | head -5; \
	  if ! grep -q "^BENCH FAIL" $$log; then echo "turns-check-bad: FAIL the $(TURNS_CHECK_RUN) run did not fail (exit $$status)"; exit 1; fi; \
	  if ! grep -Eq "$(TURNS_CHECK_MESSAGE)" $$log; then echo "turns-check-bad: FAIL the $(TURNS_CHECK_RUN) run failed for another reason"; exit 1; fi; \
	  echo "turns-check-bad: PASS the $(TURNS_CHECK_RUN) run failed on $(notdir $(TURNS_CHECK_FAULTY)) with the check's message"
