# ==============================================================================
# port_arrivals.mk : clock arrival at port registers per corner
# ==============================================================================

PORT_ARRIVALS_DB      := $(FLOW)/6_final.odb
PORT_ARRIVALS_SPEF    := $(FLOW)/6_final.spef
PORT_ARRIVALS_REPORTS := $(BUILD)/handoff/reports
PORT_ARRIVALS_LOGS    := $(BUILD)/handoff/work/logs
PORT_ARRIVALS_CORNERS := SS TT FF

.PHONY: port-arrivals

port-arrivals: $(foreach corner,$(PORT_ARRIVALS_CORNERS),$(PORT_ARRIVALS_REPORTS)/port_arrivals_$(corner).txt)

# ------------------------------------------------------------------------------
# One run per corner
# ------------------------------------------------------------------------------
# The routed database and its SPEF are taken as they stand and are no
# prerequisites, so that make never follows the flow's content stamps back
# into the layout. The measurement is rerun on every call, and a missing
# database fails.
$(PORT_ARRIVALS_REPORTS)/port_arrivals_%.txt: FORCE
	@for file in $(PORT_ARRIVALS_DB) $(PORT_ARRIVALS_SPEF); do [ -s $$file ] || { echo "port-arrivals: FAIL $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(PORT_ARRIVALS_REPORTS) $(PORT_ARRIVALS_LOGS)
	@echo "port-arrivals: $*"
	@CORNER=$* PORT_ARRIVALS_OUT=$@ $(LAYOUT_RUN) scripts/port_arrivals.tcl > $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log 2>&1 \
	  || { tail -20 $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log; exit 1; }
	@grep "^port_arrivals:" $(PORT_ARRIVALS_LOGS)/port_arrivals_$*.log
