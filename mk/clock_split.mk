# ==============================================================================
# clock_split.mk : clock power by branch of the clock tree
# ==============================================================================
# The split reads the routed netlist, parasitics and activity windows (random
# start 1) of this build. CLOCK_SPLIT_FROM points it at the build folder of
# another checkout, and CLOCK_SPLIT_UNITS at a units.tsv of make unit-cells
# for the two-bank flop counts.

.PHONY: clock-split clock-split-bad

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
CLOCK_SPLIT_FROM     ?= $(BUILD)
CLOCK_SPLIT_NETLIST  ?= $(CLOCK_SPLIT_FROM)/flow/6_final.v
CLOCK_SPLIT_SPEF     ?= $(CLOCK_SPLIT_FROM)/flow/6_final.spef
CLOCK_SPLIT_ACTIVITY ?= $(CLOCK_SPLIT_FROM)/activity_check/start1
CLOCK_SPLIT_UNITS    ?=
CLOCK_SPLIT_OUT      := $(BUILD)/clock_split
CLOCK_SPLIT_BAD      := $(CLOCK_SPLIT_OUT)/bad
CLOCK_SPLIT_ARGS      = --netlist $(CLOCK_SPLIT_NETLIST) --spef $(CLOCK_SPLIT_SPEF) \
                        $(if $(CLOCK_SPLIT_UNITS),--units $(CLOCK_SPLIT_UNITS)) --jobs $(THREADS)

# ------------------------------------------------------------------------------
# Split
# ------------------------------------------------------------------------------
# The inputs are read where they stand and are no prerequisites, so that make
# never reaches back into the layout or the simulations of another build.
clock-split: FORCE
	@python3 scripts/clock_split.py $(CLOCK_SPLIT_ARGS) --activity $(CLOCK_SPLIT_ACTIVITY) --out $(CLOCK_SPLIT_OUT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The split must stop on an idle window cut short, on a dump without the
# testbench's scope, and on one whose signals lie a level below that scope,
# which sta reads without annotating a pin. The other windows are linked.
CLOCK_SPLIT_BAD_CASES          := truncated scope level
CLOCK_SPLIT_BAD_LINE_truncated := idle: $(CLOCK_SPLIT_BAD)/truncated/idle.window.vcd spans
CLOCK_SPLIT_BAD_LINE_scope     := scope/idle.window.vcd: no scope activity_tb/bench/dut in the dump
CLOCK_SPLIT_BAD_LINE_level     := no pin annotated from $(CLOCK_SPLIT_BAD)/level/idle.window.vcd

clock-split-bad: FORCE
	@rm -rf $(CLOCK_SPLIT_BAD) && mkdir -p $(foreach case,$(CLOCK_SPLIT_BAD_CASES),$(CLOCK_SPLIT_BAD)/$(case))
	@for case in $(CLOCK_SPLIT_BAD_CASES); do \
	  for file in $(CLOCK_SPLIT_ACTIVITY)/*.window.vcd $(CLOCK_SPLIT_ACTIVITY)/*.power; do \
	    ln -s $$(realpath $$file) $(CLOCK_SPLIT_BAD)/$$case/; done; \
	  rm $(CLOCK_SPLIT_BAD)/$$case/idle.window.vcd; done
	@size=$$(stat -c %s $(CLOCK_SPLIT_ACTIVITY)/idle.window.vcd); \
	  head -c $$((size * 9 / 10)) $(CLOCK_SPLIT_ACTIVITY)/idle.window.vcd > $(CLOCK_SPLIT_BAD)/truncated/idle.window.vcd
	@sed '0,/^\$$scope module bench \$$end$$/s//$$scope module harness $$end/' \
	  $(CLOCK_SPLIT_ACTIVITY)/idle.window.vcd > $(CLOCK_SPLIT_BAD)/scope/idle.window.vcd
	@sed -e '0,/^\$$scope module dut \$$end$$/s//&\n$$scope module core $$end/' -e 's/^\$$enddefinitions/$$upscope $$end\n&/' \
	  $(CLOCK_SPLIT_ACTIVITY)/idle.window.vcd > $(CLOCK_SPLIT_BAD)/level/idle.window.vcd
	@$(foreach case,$(CLOCK_SPLIT_BAD_CASES),\
	  python3 scripts/clock_split.py $(CLOCK_SPLIT_ARGS) --activity $(CLOCK_SPLIT_BAD)/$(case) \
	    --out $(CLOCK_SPLIT_BAD)/$(case)/out > $(CLOCK_SPLIT_BAD)/$(case).txt 2>&1; status=$$?; \
	  echo "clock-split-bad: $(case)"; grep "^clock-split: " $(CLOCK_SPLIT_BAD)/$(case).txt; \
	  if [ $$status -eq 0 ]; then echo "clock-split-bad: FAIL the split passed on the $(case) input"; exit 1; fi; \
	  grep -qF "$(CLOCK_SPLIT_BAD_LINE_$(case))" $(CLOCK_SPLIT_BAD)/$(case).txt \
	    || { echo "clock-split-bad: FAIL the $(case) input failed, but not on '$(CLOCK_SPLIT_BAD_LINE_$(case))'"; exit 1; };)
	@echo "clock-split-bad: PASS the split stopped on all $(words $(CLOCK_SPLIT_BAD_CASES)) bad inputs"
