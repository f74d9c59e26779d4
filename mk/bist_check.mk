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

# One stuck cell a run, in each tag and PTE SRAM of the four storage units.
# Storage unit u is half u / 2 of bank u % 2, and its tag and PTE SRAMs own
# BIST_STATUS bits u and 4 + u.
BIST_BANK_CASES     := tag0 tag1 tag2 tag3 pte0 pte1 pte2 pte3
BIST_PLACE_0        := g_bank[0].u_bank.g_half[0]
BIST_PLACE_1        := g_bank[1].u_bank.g_half[0]
BIST_PLACE_2        := g_bank[0].u_bank.g_half[1]
BIST_PLACE_3        := g_bank[1].u_bank.g_half[1]
BIST_MASK_tag       := 001 002 004 008
BIST_MASK_pte       := 010 020 040 080
bist_unit            = $(subst tag,,$(subst pte,,$1))
bist_kind            = $(patsubst %$(call bist_unit,$1),%,$1)

# Then one in the miss-slot register file, the directory-entry cache and the
# directory-base SRAM (bits 8 to 10). Each stuck cell lies inside the depth of
# its macro and in a bit that its entries use.
BIST_UNIT_CASES     := missq pde dirbase
BIST_PLACE_missq    := u_missq.u_regfile
BIST_PLACE_pde      := u_walker.u_dir.u_cache_sram
BIST_PLACE_dirbase  := u_walker.u_dir.u_base_sram
BIST_MODEL_missq    := fakeregfile_64x64
BIST_MODEL_pde      := fakeram7_128x64
BIST_MODEL_dirbase  := fakeram7_64x28
BIST_CELL_missq     := +fault_address=2d +fault_bit=23
BIST_CELL_pde       := +fault_address=5a +fault_bit=41
BIST_CELL_dirbase   := +fault_address=2e +fault_bit=19
BIST_MASK_missq     := 100
BIST_MASK_pde       := 200
BIST_MASK_dirbase   := 400

BIST_FAULT_CASES    := $(BIST_BANK_CASES) $(BIST_UNIT_CASES)
bist_bank            = $(filter $1,$(BIST_BANK_CASES))
bist_mask            = $(if $(call bist_bank,$1),$(word $(shell echo $$(( $(call bist_unit,$1) + 1 ))),$(BIST_MASK_$(call bist_kind,$1))),$(BIST_MASK_$1))
bist_fault           = $(if $(call bist_bank,$1),\
                         +fault_instance=$(BIST_PLACE_$(call bist_unit,$1)).u_$(call bist_kind,$1)_sram +fault_address=5a +fault_bit=77,\
                         +fault_instance=$(BIST_PLACE_$1) $(BIST_CELL_$1)) +fault_value=0
bist_model           = $(if $(call bist_bank,$1),fakeram_256x128,$(BIST_MODEL_$1))
bist_macros          = tests/cases/sram_fault_pkg.sv \
                       $(filter-out tb/macros/$(call bist_model,$1).sv,$(BIST_GOOD_MACROS)) \
                       tests/cases/$(call bist_model,$1)_faulty.sv

# The check of the check uses the PTE SRAM of unit 2, which owns bit 6
BIST_BAD_CASE       := pte2

BIST_GOOD_MACROS    := $(wildcard tb/macros/*.sv)
BIST_FAULTY_MACROS  := $(sort $(foreach case,$(BIST_FAULT_CASES),$(call bist_macros,$(case))))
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
	    $(BIST_NETLIST) $(BIST_TB) '+bist_expect=$3' $(foreach arg,$4,'$(arg)') \
	    +period_ns=$(CORE_PERIOD_NS) +ring_period_ns=$(RING_PERIOD_NS) > $(BIST_CHECK)/$1.log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(BIST_CHECK)/$1.status; \
	  read status seconds < $(BIST_CHECK)/$1.status; \
	  line=$$(grep -E "^bist: (PASS|FAIL)" $(BIST_CHECK)/$1.log | tail -1); \
	  echo "$1: exit $$status after $$seconds s: $${line:-no result line}"
endef

bist_passed = [ "$$(cut -d' ' -f1 $(BIST_CHECK)/$1.status)" = 0 ] && grep -q "^bist: PASS" $(BIST_CHECK)/$1.log

# One faulty run, as a recipe line of its own
define bist_fault_run
$(call bist_run,$1,$(call bist_macros,$1),$(call bist_mask,$1),$(call bist_fault,$1))

endef

# ------------------------------------------------------------------------------
# Good models pass, each faulty model fails its own bit alone
# ------------------------------------------------------------------------------
bist-check: $(BIST_INPUTS)
	@mkdir -p $(BIST_CHECK)
	@rm -f $(BIST_CHECK)/good.* $(foreach case,$(BIST_FAULT_CASES),$(BIST_CHECK)/$(case).*)
	@echo "bist-check: $(BIST_NETLIST)"
	$(call bist_run,good,$(BIST_GOOD_MACROS),000)
	$(foreach case,$(BIST_FAULT_CASES),$(call bist_fault_run,$(case)))
	@failed=""; \
	  for run in good $(BIST_FAULT_CASES); do \
	    if ! { [ "$$(cut -d' ' -f1 $(BIST_CHECK)/$$run.status)" = 0 ] && grep -q "^bist: PASS" $(BIST_CHECK)/$$run.log; }; then \
	      failed="$$failed $$run"; tail -n 20 $(BIST_CHECK)/$$run.log; fi; \
	  done; \
	  if [ -z "$$failed" ]; then \
	    echo "bist-check: PASS (good models 000, a stuck cell in each of the 11 SRAMs sets its own bit alone)"; \
	  else \
	    echo "bist-check: FAIL in$$failed (see the logs in $(BIST_CHECK))"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# The check itself must fail when a faulty model is expected to pass
# ------------------------------------------------------------------------------
bist-check-bad: $(BIST_INPUTS)
	@mkdir -p $(BIST_CHECK)
	@rm -f $(BIST_CHECK)/bad.*
	@echo "bist-check-bad: $(BIST_NETLIST)"
	$(call bist_run,bad,$(call bist_macros,$(BIST_BAD_CASE)),000,$(call bist_fault,$(BIST_BAD_CASE)))
	@if ! { $(call bist_passed,bad); } && grep -q "^bist: FAIL BIST_STATUS reads $(call bist_mask,$(BIST_BAD_CASE)), expected 000" $(BIST_CHECK)/bad.log; then \
	  echo "bist-check-bad: PASS (the faulty model expected at 000 failed on BIST_STATUS $(call bist_mask,$(BIST_BAD_CASE)))"; \
	else \
	  tail -n 20 $(BIST_CHECK)/bad.log; \
	  echo "bist-check-bad: FAIL (the faulty model did not fail as expected, see $(BIST_CHECK)/bad.log)"; exit 1; \
	fi
