# ==============================================================================
# bist_check.mk : memory BIST over the ring on the routed netlist
# ==============================================================================

.PHONY: bist-check bist-check-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
BIST_CHECK          := $(BUILD)/bist_check
BIST_NETLIST        ?= $(FLOW)/6_final.v
BIST_TB             := tests/cases/bist_tb.sv
BIST_TB_INCLUDES    := tests/cases/gtt_dut.svh
BIST_WALL_S         ?= 1800

# One stuck cell in the PTE SRAM of bank 2, which owns BIST_STATUS bit 6
BIST_FAULT          := +fault_instance=g_bank[2].u_bank.u_pte_sram +fault_address=5a +fault_bit=77 +fault_value=0
BIST_FAULT_MASK     := 040

BIST_GOOD_MACROS    := $(wildcard tb/macros/*.sv)
BIST_FAULTY_MACROS  := $(filter-out tb/macros/fakeram_256x128.sv,$(BIST_GOOD_MACROS)) \
                       tests/cases/fakeram_256x128_faulty.sv
BIST_INPUTS         := $(BIST_NETLIST) $(BIST_TB) $(BIST_TB_INCLUDES) $(BIST_GOOD_MACROS) $(BIST_FAULTY_MACROS) \
                       $(LVT_CELLS)

# ------------------------------------------------------------------------------
# One simulation: run name, macro models, plusargs
# ------------------------------------------------------------------------------
# The run's exit status and wall time go into RUN.status. A missing PASS line
# counts as a failure, whatever the status.
define bist_run
	@start=$$(date +%s); \
	  timeout $(BIST_WALL_S) $(SIM_RUN) bist_tb $(CELL_MODELS) $(LVT_CELLS) $2 \
	    $(BIST_NETLIST) $(BIST_TB) '+bist_expect=$3' $(foreach arg,$4,'$(arg)') > $(BIST_CHECK)/$1.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(BIST_CHECK)/$1.status; \
	  read status seconds < $(BIST_CHECK)/$1.status; \
	  line=$$(grep -E "^bist: (PASS|FAIL)" $(BIST_CHECK)/$1.log | tail -1); \
	  echo "$1: exit $$status after $$seconds s: $${line:-no result line}"
endef

bist_passed = [ "$$(cut -d' ' -f1 $(BIST_CHECK)/$1.status)" = 0 ] && grep -q "^bist: PASS" $(BIST_CHECK)/$1.log

# ------------------------------------------------------------------------------
# Good models pass, the faulty model fails its own bit alone
# ------------------------------------------------------------------------------
bist-check: $(BIST_INPUTS)
	@mkdir -p $(BIST_CHECK)
	@rm -f $(BIST_CHECK)/good.* $(BIST_CHECK)/faulty.*
	@echo "bist-check: $(BIST_NETLIST)"
	$(call bist_run,good,$(BIST_GOOD_MACROS),000)
	$(call bist_run,faulty,$(BIST_FAULTY_MACROS),$(BIST_FAULT_MASK),$(BIST_FAULT))
	@if $(call bist_passed,good) && $(call bist_passed,faulty); then \
	  echo "bist-check: PASS (good models 000, stuck cell in the bank 2 PTE SRAM $(BIST_FAULT_MASK))"; \
	else \
	  tail -n 20 $(BIST_CHECK)/good.log $(BIST_CHECK)/faulty.log; \
	  echo "bist-check: FAIL (see $(BIST_CHECK)/good.log and faulty.log)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# The check itself must fail when the faulty model is expected to pass
# ------------------------------------------------------------------------------
bist-check-bad: $(BIST_INPUTS)
	@mkdir -p $(BIST_CHECK)
	@rm -f $(BIST_CHECK)/bad.*
	@echo "bist-check-bad: $(BIST_NETLIST)"
	$(call bist_run,bad,$(BIST_FAULTY_MACROS),000,$(BIST_FAULT))
	@if ! { $(call bist_passed,bad); } && grep -q "^bist: FAIL BIST_STATUS reads $(BIST_FAULT_MASK), expected 000" $(BIST_CHECK)/bad.log; then \
	  echo "bist-check-bad: PASS (the faulty model expected at 000 failed on BIST_STATUS $(BIST_FAULT_MASK))"; \
	else \
	  tail -n 20 $(BIST_CHECK)/bad.log; \
	  echo "bist-check-bad: FAIL (the faulty model did not fail as expected, see $(BIST_CHECK)/bad.log)"; exit 1; \
	fi
