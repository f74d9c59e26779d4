# ==============================================================================
# activity_check.mk : SRAM enables and power ratios from netlist activity
# ==============================================================================
# The workload, idle and display runs of the testbench simulate the netlist in
# two states from a random start, and each dumps its window for the power
# analysis. The three simulations are independent and can run in parallel.

ACTIVITY          := $(BUILD)/activity_check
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
.PRECIOUS: $(ACTIVITY)/%.log $(ACTIVITY_DEV)/%.log

# ------------------------------------------------------------------------------
# Simulation and power of one folder
# ------------------------------------------------------------------------------
# $1 folder, $2 netlist, $3 parasitics (empty only for the development run)
define activity_rules
$1/%.log: $2 $(LVT_CELLS) $(ACTIVITY_BENCH) $(ACTIVITY_MACROS)
	@[ -n "$$(SIM_RANDOM_RUN)" ] || { echo "activity: FAIL no two-state simulation command (SIM_RANDOM_RUN)"; exit 1; }
	@mkdir -p $1
	@echo "activity: simulating $$*"
	@rm -f $1/$$*.vcd
	@sha256sum $2 > $1/$$*.netlist.sha256.part
	@start=$$$$(date +%s); $$(SIM_RANDOM_RUN) activity_tb $$(CELL_MODELS) $(LVT_CELLS) $(ACTIVITY_MACROS) \
	  rtl/gtt_pkg.sv $2 $(filter-out rtl/gtt_pkg.sv,$(ACTIVITY_BENCH)) +test=$$* +activity_vcd=$1/$$*.vcd \
	  > $$@.part 2>&1; status=$$$$?; \
	  echo "activity: $$* simulation took $$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$status -ne 0 ]; then tail -20 $$@.part; echo "activity: FAIL $$* simulation exited $$$$status"; exit 1; fi
	@mv $1/$$*.netlist.sha256.part $1/$$*.netlist.sha256
	@mv $$@.part $$@

$1/%.power: $1/%.log $2 $3 $(ACTIVITY_SCRIPTS)
	@python3 scripts/check_activity.py power --folder $1 --run $$* --netlist $2 \
	  $(if $3,--spef $3,--no-parasitics)
endef

$(eval $(call activity_rules,$(ACTIVITY),$(ACTIVITY_NETLIST),$(ACTIVITY_SPEF)))
$(eval $(call activity_rules,$(ACTIVITY_DEV),$(NETLIST),))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
activity-check: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY)/$(run).power)
	@python3 scripts/check_activity.py check --folder $(ACTIVITY)

# Synthesized netlist without parasitics, for development only
activity-check-dev: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_DEV)/$(run).power)
	@python3 scripts/check_activity.py check --folder $(ACTIVITY_DEV) --no-parasitics

# The check must fail when the full-load window stands in for the idle one,
# and when an idle count shows an enabled SRAM.
activity-check-bad: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY)/$(run).power)
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(ACTIVITY_BAD)/swapped $(ACTIVITY_BAD)/enabled
	@for run in workload display; do cp $(ACTIVITY)/$$run.log $(ACTIVITY)/$$run.power $(ACTIVITY_BAD)/swapped/; done
	@cp $(ACTIVITY)/workload.log $(ACTIVITY_BAD)/swapped/idle.log
	@cp $(ACTIVITY)/workload.power $(ACTIVITY_BAD)/swapped/idle.power
	@cp $(ACTIVITY)/*.log $(ACTIVITY)/*.power $(ACTIVITY_BAD)/enabled/
	@sed -i '/^ACTIVITY sram .*g_bank\[2\]\.u_bank\.u_pte_sram/s/enabled [0-9]*/enabled 3/' $(ACTIVITY_BAD)/enabled/idle.log
	@for case in swapped enabled; do \
	  python3 scripts/check_activity.py check --folder $(ACTIVITY_BAD)/$$case > $(ACTIVITY_BAD)/$$case.txt 2>&1; status=$$?; \
	  tail -1 $(ACTIVITY_BAD)/$$case.txt; \
	  if [ $$status -eq 0 ]; then echo "activity-bad: FAIL the check passed on the $$case input"; exit 1; fi; \
	done
	@echo "activity-bad: PASS the check failed on both bad inputs"
