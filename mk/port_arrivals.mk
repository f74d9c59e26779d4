# ==============================================================================
# port_arrivals.mk : clock arrival at port registers per corner
# ==============================================================================

PORT_ARRIVALS_DB      := $(FLOW)/6_final.odb
PORT_ARRIVALS_SPEF    := $(FLOW)/6_final.spef
PORT_ARRIVALS_TAPS    := $(FLOW)/reports/cts_taps.txt
PORT_ARRIVALS_REPORTS := $(BUILD)/handoff/reports
PORT_ARRIVALS_LOGS    := $(BUILD)/handoff/work/logs
PORT_ARRIVALS_CORNERS := SS TT FF

.PHONY: port-arrivals port-arrivals-bad

port-arrivals: $(foreach corner,$(PORT_ARRIVALS_CORNERS),$(PORT_ARRIVALS_REPORTS)/port_arrivals_$(corner).txt)

# ------------------------------------------------------------------------------
# One run per corner
# ------------------------------------------------------------------------------
# The routed database and its SPEF are taken as they stand and are no
# prerequisites, so that make never follows the flow's content stamps back
# into the layout. The measurement is rerun on every call, and a missing
# database fails.
$(PORT_ARRIVALS_REPORTS)/port_arrivals_%.txt: FORCE
	@for file in $(PORT_ARRIVALS_DB) $(PORT_ARRIVALS_SPEF) $(PORT_ARRIVALS_TAPS); do [ -s $$file ] || { echo "port-arrivals: FAIL $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(PORT_ARRIVALS_REPORTS) $(PORT_ARRIVALS_LOGS)
	@echo "port-arrivals: $*"
	@CORNER=$* PORT_ARRIVALS_OUT=$@ PORT_ARRIVALS_TAPS=$(PORT_ARRIVALS_TAPS) $(LAYOUT_RUN) scripts/port_arrivals.tcl > $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log 2>&1 \
	  || { tail -20 $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log; exit 1; }
	@grep "^port_arrivals:" $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log

# ------------------------------------------------------------------------------
# Bad tap reports
# ------------------------------------------------------------------------------
# The run must stop on a tap report line that it cannot read, and on a report
# whose moved pin this database lacks, and write no report for either.
PORT_ARRIVALS_BAD       := $(BUILD)/handoff/work/port_arrivals_bad
PORT_ARRIVALS_BAD_CASES := unparsed stale

port-arrivals-bad: FORCE
	@for file in $(PORT_ARRIVALS_DB) $(PORT_ARRIVALS_SPEF) $(PORT_ARRIVALS_TAPS); do [ -s $$file ] || { echo "port-arrivals-bad: FAIL $$file is missing or empty"; exit 1; }; done
	@rm -rf $(PORT_ARRIVALS_BAD) && mkdir -p $(PORT_ARRIVALS_BAD)
	@{ head -1 $(PORT_ARRIVALS_TAPS); echo "moved pin without figures"; tail -n +2 $(PORT_ARRIVALS_TAPS); } > $(PORT_ARRIVALS_BAD)/unparsed.txt
	@{ head -1 $(PORT_ARRIVALS_TAPS); tail -n +2 $(PORT_ARRIVALS_TAPS) | sed '1s/^\([^ ]*\)\/CLK /\1_gone\/CLK /'; } > $(PORT_ARRIVALS_BAD)/stale.txt
	@cmp -s $(PORT_ARRIVALS_BAD)/stale.txt $(PORT_ARRIVALS_TAPS) && { echo "port-arrivals-bad: FAIL the stale report equals the good one"; exit 1; } || true
	@$(foreach case,$(PORT_ARRIVALS_BAD_CASES), \
	  CORNER=SS PORT_ARRIVALS_OUT=$(PORT_ARRIVALS_BAD)/$(case).report PORT_ARRIVALS_TAPS=$(PORT_ARRIVALS_BAD)/$(case).txt \
	    $(LAYOUT_RUN) scripts/port_arrivals.tcl > $(PORT_ARRIVALS_BAD)/$(case).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ -e $(PORT_ARRIVALS_BAD)/$(case).report ]; then echo "port-arrivals-bad: FAIL the $(case) tap report passed"; exit 1; fi; \
	  grep -q "port_arrivals: .*$(PORT_ARRIVALS_BAD_MESSAGE_$(case))" $(PORT_ARRIVALS_BAD)/$(case).log \
	    || { echo "port-arrivals-bad: FAIL the $(case) tap report failed, but not on '$(PORT_ARRIVALS_BAD_MESSAGE_$(case))'"; tail -5 $(PORT_ARRIVALS_BAD)/$(case).log; exit 1; }; \
	  echo "port-arrivals-bad: the $(case) tap report failed as it must";)
	@echo "port-arrivals-bad: PASS the run failed on all $(words $(PORT_ARRIVALS_BAD_CASES)) bad tap reports"

PORT_ARRIVALS_BAD_MESSAGE_unparsed := unparsed line
PORT_ARRIVALS_BAD_MESSAGE_stale    := is not in
