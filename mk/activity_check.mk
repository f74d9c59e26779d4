# ==============================================================================
# activity_check.mk : SRAM enables and power ratios from netlist activity
# ==============================================================================
# The workload, idle and display runs of the testbench simulate the netlist in
# two states from a random start, and each dumps its window for the power
# analysis. Every random start has a folder of its own, and all simulations
# and analyses are independent, so they can run in parallel.

ACTIVITY          := $(BUILD)/activity_check
ACTIVITY_STARTS   := 1 2
ACTIVITY_NETLIST  ?= $(FLOW)/6_final.v
ACTIVITY_SPEF     ?= $(FLOW)/6_final.spef
ACTIVITY_DEV      := $(ACTIVITY)/synth
ACTIVITY_BAD      := $(ACTIVITY)/bad
ACTIVITY_RUNS     := workload idle display
ACTIVITY_BENCH    := rtl/gtt_pkg.sv tb/gtt_ref_model.sv tb/gtt_tb_axi_memory.sv tb/gtt_tb.sv \
                     tests/cases/activity_tb.sv
ACTIVITY_MACROS   := $(wildcard tb/macros/*.sv)
ACTIVITY_SCRIPTS  := scripts/check_activity.py scripts/activity_power.tcl constraints/gtt_func.sdc

.PHONY: activity-check activity-check-dev activity-check-bad

# ------------------------------------------------------------------------------
# Simulation and power of one folder
# ------------------------------------------------------------------------------
# $1 folder, $2 netlist, $3 parasitics (empty only for the development run),
# $4 random start. The logs are kept, which make would otherwise delete as
# intermediate files, because the check reads them.
define activity_rules
.PRECIOUS: $1/%.log
$1/%.log: RANDOM_START = $4
$1/%.log: $2 $(LVT_CELLS) $(ACTIVITY_BENCH) $(ACTIVITY_MACROS)
	@[ -n "$$(SIM_RANDOM_RUN)" ] || { echo "activity: FAIL no two-state simulation command (SIM_RANDOM_RUN)"; exit 1; }
	@mkdir -p $1
	@echo "activity: simulating $$*"
	@rm -f $1/$$*.vcd
	@sha256sum $2 > $1/$$*.netlist.sha256.part
	@start=$$$$(date +%s); $$(SIM_RANDOM_RUN) activity_tb $$(CELL_MODELS) $(LVT_CELLS) $(ACTIVITY_MACROS) \
	  rtl/gtt_pkg.sv $2 $(filter-out rtl/gtt_pkg.sv,$(ACTIVITY_BENCH)) +test=$$* +activity_vcd=$1/$$*.vcd +random_start=$4 \
	  +period_ns=$(CORE_PERIOD_NS) > $$@.part 2>&1; status=$$$$?; \
	  echo "activity: $$* simulation took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $$@.part; echo "activity: FAIL $$* simulation exited $$$$status"; exit 1; fi
	@mv $1/$$*.netlist.sha256.part $1/$$*.netlist.sha256
	@mv $$@.part $$@

$1/%.power: $1/%.log $2 $3 $(ACTIVITY_SCRIPTS)
	@python3 scripts/check_activity.py power --folder $1 --run $$* --netlist $2 \
	  $(if $3,--spef $3,--no-parasitics)
endef

$(foreach start,$(ACTIVITY_STARTS),$(eval $(call activity_rules,$(ACTIVITY)/start$(start),$(ACTIVITY_NETLIST),$(ACTIVITY_SPEF),$(start))))
$(eval $(call activity_rules,$(ACTIVITY_DEV),$(NETLIST),,$(firstword $(ACTIVITY_STARTS))))

ACTIVITY_RESULTS  := $(foreach start,$(ACTIVITY_STARTS),$(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY)/start$(start)/$(run).power))
ACTIVITY_FIRST    := $(ACTIVITY)/start$(firstword $(ACTIVITY_STARTS))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every start is judged, and the check fails if any of them fails
activity-check: $(ACTIVITY_RESULTS)
	@failed=""; \
	  for start in $(ACTIVITY_STARTS); do \
	    echo "activity: random start $$start"; \
	    python3 scripts/check_activity.py check --folder $(ACTIVITY)/start$$start --start $$start || failed="$$failed $$start"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "activity: FAIL at random start$$failed"; exit 1; fi; \
	  echo "activity: PASS at random starts $(ACTIVITY_STARTS)"

# Synthesized netlist without parasitics, for development only
activity-check-dev: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_DEV)/$(run).power)
	@python3 scripts/check_activity.py check --folder $(ACTIVITY_DEV) --no-parasitics

# The check must fail when the full-load window stands in for the idle one,
# when an idle count shows an enabled SRAM, and under display when the PTE
# SRAM of storage unit 1 (bank 1, half 0) is enabled on every edge of the
# window (stuck), on the edges of unit 0's PTE SRAM in the other bank
# (crossed), or on those of unit 3's in the other half of its own bank
# (halves). Unit 1 is addressed in the window in each case, but not at all of
# these edges.
ACTIVITY_BAD_CASES := swapped enabled stuck crossed halves
ACTIVITY_BAD_LINE_swapped := the log holds the window of run workload
ACTIVITY_BAD_LINE_enabled := idle: g_bank[0].u_bank.g_half[1].u_pte_sram.g_256x128.u_macro enabled on 3 edges
ACTIVITY_BAD_LINE_stuck   := display: g_bank[1].u_bank.g_half[0].u_pte_sram.g_256x128.u_macro enabled on
ACTIVITY_BAD_LINE_crossed := $(ACTIVITY_BAD_LINE_stuck)
ACTIVITY_BAD_LINE_halves  := $(ACTIVITY_BAD_LINE_stuck)
ACTIVITY_UNIT2_PTE := g_bank\[0\]\.u_bank\.g_half\[1\]\.u_pte_sram
ACTIVITY_UNIT1_PTE := g_bank\[1\]\.u_bank\.g_half\[0\]\.u_pte_sram
ACTIVITY_UNIT0_PTE := g_bank\[0\]\.u_bank\.g_half\[0\]\.u_pte_sram
ACTIVITY_UNIT3_PTE := g_bank\[1\]\.u_bank\.g_half\[1\]\.u_pte_sram

# $1 case, $2 pattern of the PTE SRAM whose enables unit 1's take
define activity_bad_copy
	@cp $(ACTIVITY_FIRST)/*.log $(ACTIVITY_FIRST)/*.power $(ACTIVITY_BAD)/$1/
	@counts=$$(sed -n 's/^ACTIVITY sram .*$2.* enabled \(.*\)$$/\1/p' $(ACTIVITY_BAD)/$1/display.log); \
	  edges=$$(sed -n 's/^ACTIVITY enabled_at .*$2.* edges \(.*\)$$/\1/p' $(ACTIVITY_BAD)/$1/display.log); \
	  [ -n "$$counts" ] && [ -n "$$edges" ] || { echo "activity-bad: FAIL no $2 in the display log"; exit 1; }; \
	  sed -i -e '/^ACTIVITY sram .*$(ACTIVITY_UNIT1_PTE)/s/ enabled .*/ enabled '"$$counts"'/' \
	    -e '/^ACTIVITY enabled_at .*$(ACTIVITY_UNIT1_PTE)/s/ edges .*/ edges '"$$edges"'/' \
	    $(ACTIVITY_BAD)/$1/display.log
endef

activity-check-bad: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_FIRST)/$(run).power)
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(foreach case,$(ACTIVITY_BAD_CASES),$(ACTIVITY_BAD)/$(case))
	@for run in workload display; do cp $(ACTIVITY_FIRST)/$$run.log $(ACTIVITY_FIRST)/$$run.power $(ACTIVITY_BAD)/swapped/; done
	@cp $(ACTIVITY_FIRST)/workload.log $(ACTIVITY_BAD)/swapped/idle.log
	@cp $(ACTIVITY_FIRST)/workload.power $(ACTIVITY_BAD)/swapped/idle.power
	@cp $(ACTIVITY_FIRST)/*.log $(ACTIVITY_FIRST)/*.power $(ACTIVITY_BAD)/enabled/
	@first=$$(sed -n 's/^ACTIVITY edges first \([0-9]*\) last [0-9]*$$/\1/p' $(ACTIVITY_BAD)/enabled/idle.log); \
	  [ -n "$$first" ] || { echo "activity-bad: FAIL no window edges in the idle log"; exit 1; }; \
	  sed -i -e '/^ACTIVITY sram .*$(ACTIVITY_UNIT2_PTE)/s/enabled [0-9]*/enabled 3/' \
	    -e '/^ACTIVITY enabled_at .*$(ACTIVITY_UNIT2_PTE)/s/ edges .*/ edges '$$first-$$((first + 2))'/' \
	    $(ACTIVITY_BAD)/enabled/idle.log
	@cp $(ACTIVITY_FIRST)/*.log $(ACTIVITY_FIRST)/*.power $(ACTIVITY_BAD)/stuck/
	@read first last <<< "$$(sed -n 's/^ACTIVITY edges first \([0-9]*\) last \([0-9]*\)$$/\1 \2/p' $(ACTIVITY_BAD)/stuck/display.log)"; \
	  [ -n "$$last" ] || { echo "activity-bad: FAIL no window edges in the display log"; exit 1; }; \
	  count=$$((last - first + 1)); \
	  sed -i -e '/^ACTIVITY sram .*$(ACTIVITY_UNIT1_PTE)/s/ enabled .*/ enabled '$$count' edges '$$count'/' \
	    -e '/^ACTIVITY enabled_at .*$(ACTIVITY_UNIT1_PTE)/s/ edges .*/ edges '$$first-$$last'/' \
	    $(ACTIVITY_BAD)/stuck/display.log
	$(call activity_bad_copy,crossed,$(ACTIVITY_UNIT0_PTE))
	$(call activity_bad_copy,halves,$(ACTIVITY_UNIT3_PTE))
	@$(foreach case,$(ACTIVITY_BAD_CASES),\
	  python3 scripts/check_activity.py check --folder $(ACTIVITY_BAD)/$(case) --start $(firstword $(ACTIVITY_STARTS)) \
	    > $(ACTIVITY_BAD)/$(case).txt 2>&1; status=$$?; \
	  echo "activity-bad: $(case)"; grep "^activity: " $(ACTIVITY_BAD)/$(case).txt; \
	  if [ $$status -eq 0 ]; then echo "activity-bad: FAIL the check passed on the $(case) input"; exit 1; fi; \
	  grep -qF "$(ACTIVITY_BAD_LINE_$(case))" $(ACTIVITY_BAD)/$(case).txt \
	    || { echo "activity-bad: FAIL the $(case) input failed, but not on '$(ACTIVITY_BAD_LINE_$(case))'"; exit 1; };)
	@echo "activity-bad: PASS the check failed on all $(words $(ACTIVITY_BAD_CASES)) bad inputs"
