# ==============================================================================
# scan_check.mk : scan shift simulation of the routed netlist
# ==============================================================================

.PHONY: scan-check scan-check-bad scan-bad-faults scan-bad-swap scan-bad-break scan-bad-length

SCAN_CHECK   := $(BUILD)/scan_check
SCAN_NETLIST ?= $(FLOW)/6_final.v
SCAN_REPORT  ?= $(FLOW)/reports/scan_order.txt
SCAN_TIMEOUT ?= 3600
SCAN_TB      := tests/cases/scan_shift_tb.sv
SCAN_SCRIPTS := scripts/scan_chains.py $(LVT_CELLS) $(SCAN_TB) tests/cases/gtt_dut.svh

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
# Every chain shifts a pattern of its own at 100 MHz in test mode, and each
# output must return its input exactly as many clocks later as the stitch
# report gives flops. The simulation runs from X with untimed cells.
# $1 folder, $2 netlist, $3 stitch report
define scan_shift
	@mkdir -p $1
	@python3 scripts/scan_chains.py $3 $1/scan_chains_pkg.sv
	@echo "scan_shift: $2"
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) $(SIM_RUN) scan_shift_tb $(CELL_MODELS) $(LVT_CELLS) $(wildcard tb/macros/*.sv) \
	    $2 $1/scan_chains_pkg.sv $(SCAN_TB) > $1/sim.log 2>&1; \
	  echo $$? > $1/sim.status; \
	  echo "scan_shift: simulation took $$(( $$(date +%s) - start )) s, exit $$(cat $1/sim.status)" | tee -a $1/sim.log
endef

# The last verdict line of a log, empty when there is none
scan_verdict = $$(grep -E "^scan_shift: (PASS|FAIL)" $1/sim.log | tail -1)

scan-check: $(SCAN_NETLIST) $(SCAN_SCRIPTS)
	$(call scan_shift,$(SCAN_CHECK)/good,$(SCAN_NETLIST),$(SCAN_REPORT))
	@grep "^scan_shift: chain" $(SCAN_CHECK)/good/sim.log || true
	@verdict="$(call scan_verdict,$(SCAN_CHECK)/good)"; status=$$(cat $(SCAN_CHECK)/good/sim.status); \
	  [ -n "$$verdict" ] || { tail -20 $(SCAN_CHECK)/good/sim.log; verdict="scan_shift: FAIL no verdict, simulator exit $$status"; }; \
	  [[ "$$verdict" != "scan_shift: PASS"* || "$$status" -eq 0 ]] || verdict="scan_shift: FAIL simulator exit $$status after the pass line"; \
	  echo "$$verdict"; \
	  [[ "$$verdict" == "scan_shift: PASS"* ]]

# ------------------------------------------------------------------------------
# Faulty netlists
# ------------------------------------------------------------------------------
# Each case must end in the check's own FAIL line, naming the fault it was
# given. Any other end, a pass or a crash alike, fails the case.
SCAN_BAD := $(SCAN_CHECK)/bad

scan-bad-faults: $(SCAN_NETLIST) scripts/scan_faults.py scripts/scan_chains.py
	@mkdir -p $(SCAN_BAD)
	@python3 scripts/scan_faults.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_BAD)

# $1 case
define scan_expect_fail
	@verdict="$(call scan_verdict,$(SCAN_BAD)/$1)"; \
	  echo "$$verdict"; \
	  if [[ "$$verdict" != "scan_shift: FAIL"* ]] || [ "$$(cat $(SCAN_BAD)/$1/sim.status)" -eq 0 ]; then \
	    tail -20 $(SCAN_BAD)/$1/sim.log; echo "scan_bad: FAIL $1 was not caught"; exit 1; fi; \
	  while read -r expected; do \
	    [[ "$$verdict" == *"$$expected"* ]] || { echo "scan_bad: FAIL $1 caught, but '$$expected' not named"; exit 1; }; \
	  done < $(SCAN_BAD)/$1.expect; \
	  echo "scan_bad: $1 caught"
endef

scan-bad-swap: scan-bad-faults $(SCAN_SCRIPTS)
	$(call scan_shift,$(SCAN_BAD)/swap,$(SCAN_BAD)/swap.v,$(SCAN_REPORT))
	$(call scan_expect_fail,swap)

scan-bad-break: scan-bad-faults $(SCAN_SCRIPTS)
	$(call scan_shift,$(SCAN_BAD)/break,$(SCAN_BAD)/break.v,$(SCAN_REPORT))
	$(call scan_expect_fail,break)

scan-bad-length: scan-bad-faults $(SCAN_SCRIPTS)
	$(call scan_shift,$(SCAN_BAD)/length,$(SCAN_NETLIST),$(SCAN_BAD)/length.txt)
	$(call scan_expect_fail,length)

scan-check-bad: scan-bad-swap scan-bad-break scan-bad-length
	@echo "scan_bad: PASS (swapped, broken and mislengthed chains all caught)"

# ------------------------------------------------------------------------------
# Netlist of the stitched placement
# ------------------------------------------------------------------------------
# For use before the routed netlist exists. The database is named by its
# real path, so that make never reruns the flow to bring it up to date.
SCAN_STITCH_DB := $(realpath $(FLOW)/3_2_stitch.odb)

$(SCAN_CHECK)/stitch.v: $(SCAN_STITCH_DB)
	@[ -n "$<" ] || { echo "scan_shift: FAIL no $(FLOW)/3_2_stitch.odb"; exit 1; }
	@mkdir -p $(SCAN_CHECK)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $(abspath $@) > $(SCAN_CHECK)/stitch_netlist.tcl
	@cd $(SCAN_CHECK) && $(LAYOUT_RUN) stitch_netlist.tcl > stitch_netlist.log 2>&1 || { tail -20 stitch_netlist.log; exit 1; }
