# ==============================================================================
# clock_report.mk : insertion delay and skew of the routed clock trees
# ==============================================================================

CLOCK_REPORT_DB      ?= $(FLOW)/6_final.odb
CLOCK_REPORT_SPEF    ?= $(FLOW)/6_final.spef
CLOCK_REPORT_OUT     := $(BUILD)/clock_report
CLOCK_REPORT_RECORDS := $(CLOCK_REPORT_OUT)/records
CLOCK_REPORT_BAD     := $(CLOCK_REPORT_OUT)/bad
CLOCK_REPORT_CORNERS := SS TT FF
CLOCK_REPORT_MODES   := func shift
CLOCK_REPORT_KEYS    := $(foreach corner,$(CLOCK_REPORT_CORNERS),$(foreach mode,$(CLOCK_REPORT_MODES),$(corner)_$(mode)))
CLOCK_REPORT_TABLES   = python3 scripts/clock_report.py --corners $(CLOCK_REPORT_CORNERS) --modes $(CLOCK_REPORT_MODES)

.PHONY: clock-report clock-report-bad

# ------------------------------------------------------------------------------
# One session per corner and mode
# ------------------------------------------------------------------------------
# The routed database and its SPEF are read where they stand and are no
# prerequisites, so that make never follows the flow's stamps back into the
# layout. A session that fails leaves no record, and the tables then stop on
# the missing corner. Each key is CORNER_MODE.
clock_report_session = mkdir -p $(dir $2) && rm -f $2 && \
  { CORNER=$(word 1,$(subst _, ,$1)) MODE=$(word 2,$(subst _, ,$1)) \
    CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(or $4,$(CLOCK_REPORT_SPEF)) \
    CLOCK_REPORT_SDC=$(or $3,constraints/gtt_$(word 2,$(subst _, ,$1)).sdc) CLOCK_REPORT_OUT=$2 \
    $(LAYOUT_RUN) scripts/clock_report.tcl > $(2:.txt=.log) 2>&1 || { tail -5 $(2:.txt=.log); exit 1; }; } && \
  grep "^clock_report:" $(2:.txt=.log)

$(CLOCK_REPORT_RECORDS)/%.txt: FORCE
	@$(call clock_report_session,$*,$@)

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
# Every session runs even when another fails, so that the tables name each
# corner and mode that is missing.
clock-report: FORCE
	@rm -rf $(CLOCK_REPORT_RECORDS) $(CLOCK_REPORT_OUT)/clock_report_*.txt
	@status=0; \
	  $(MAKE) --no-print-directory -k $(foreach key,$(CLOCK_REPORT_KEYS),$(CLOCK_REPORT_RECORDS)/$(key).txt) || status=1; \
	  $(CLOCK_REPORT_TABLES) --records $(CLOCK_REPORT_RECORDS) --out $(CLOCK_REPORT_OUT) || status=1; \
	  exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each case takes the records of the last good run and spoils one of them:
#   spef      TT func read without its SPEF, so the session leaves no record
#   dropped   TT func with the first routed net left out of its SPEF, so the
#             session stops on an unannotated net and leaves no record
#   gate      TT func with the register side's unit gate held shut by case
#             analysis, so that its registers get no arrival
#   cut       SS shift without its closing line
#   unparsed  FF func with a stray timer message among the sinks
CLOCK_REPORT_BAD_CASES         := spef dropped gate cut unparsed
CLOCK_REPORT_BAD_LINE_spef     := no record of corner TT mode func
CLOCK_REPORT_BAD_LINE_dropped  := no record of corner TT mode func
CLOCK_REPORT_BAD_LINE_gate     := sinks with no arrival, first u_regs.
CLOCK_REPORT_BAD_LINE_cut      := no end line, the record is cut short
CLOCK_REPORT_BAD_LINE_unparsed := unparsed line: [WARNING

clock-report-bad: FORCE
	@for key in $(CLOCK_REPORT_KEYS); do [ -s $(CLOCK_REPORT_RECORDS)/$$key.txt ] \
	  || { echo "clock-report-bad: FAIL no good record $(CLOCK_REPORT_RECORDS)/$$key.txt, run make clock-report first"; exit 1; }; done
	@rm -rf $(CLOCK_REPORT_BAD)
	@for case in $(CLOCK_REPORT_BAD_CASES); do mkdir -p $(CLOCK_REPORT_BAD)/$$case/records; \
	  cp $(CLOCK_REPORT_RECORDS)/*.txt $(CLOCK_REPORT_BAD)/$$case/records/; done
	@rm $(CLOCK_REPORT_BAD)/spef/records/TT_func.txt
	@( $(call clock_report_session,TT_func,$(CLOCK_REPORT_BAD)/spef/records/TT_func.txt,,$(CLOCK_REPORT_BAD)/spef/missing.spef) ) \
	  && { echo "clock-report-bad: FAIL the session passed without its SPEF"; exit 1; } \
	  || echo "clock-report-bad: the TT func session stopped without its SPEF"
	@rm $(CLOCK_REPORT_BAD)/dropped/records/TT_func.txt
	@awk '/^\*D_NET/ { nets++ } nets != 1' $(CLOCK_REPORT_SPEF) > $(CLOCK_REPORT_BAD)/dropped/dropped.spef
	@( $(call clock_report_session,TT_func,$(CLOCK_REPORT_BAD)/dropped/records/TT_func.txt,,$(CLOCK_REPORT_BAD)/dropped/dropped.spef) ) \
	  && { echo "clock-report-bad: FAIL the session passed with a net left out of its SPEF"; exit 1; } \
	  || grep -q "nets not annotated" $(CLOCK_REPORT_BAD)/dropped/records/TT_func.log \
	  || { echo "clock-report-bad: FAIL the session without one net stopped, but not on the unannotated net"; exit 1; }
	@echo "clock-report-bad: the TT func session stopped on the net left out of its SPEF"
	@cp constraints/gtt_func.sdc constraints/gtt_ports.sdc $(CLOCK_REPORT_BAD)/gate/
	@echo "set_case_analysis 0 [get_pins u_regs.u_unit_gate.u_icg/ENA]" >> $(CLOCK_REPORT_BAD)/gate/gtt_func.sdc
	@$(call clock_report_session,TT_func,$(CLOCK_REPORT_BAD)/gate/records/TT_func.txt,$(CLOCK_REPORT_BAD)/gate/gtt_func.sdc)
	@sed -i '$$d' $(CLOCK_REPORT_BAD)/cut/records/SS_shift.txt
	@sed -i '100a [WARNING STA-1554] u_regs.perf_cycles[0]$$_SDFFE_PP0P_/CLK: no paths found' $(CLOCK_REPORT_BAD)/unparsed/records/FF_func.txt
	@$(foreach case,$(CLOCK_REPORT_BAD_CASES),\
	  $(CLOCK_REPORT_TABLES) --records $(CLOCK_REPORT_BAD)/$(case)/records --out $(CLOCK_REPORT_BAD)/$(case)/out \
	    > $(CLOCK_REPORT_BAD)/$(case).txt 2>&1; status=$$?; \
	  echo "clock-report-bad: $(case)"; grep "^clock-report: " $(CLOCK_REPORT_BAD)/$(case).txt; \
	  if [ $$status -eq 0 ]; then echo "clock-report-bad: FAIL the tables passed on the $(case) input"; exit 1; fi; \
	  grep -qF "$(CLOCK_REPORT_BAD_LINE_$(case))" $(CLOCK_REPORT_BAD)/$(case).txt \
	    || { echo "clock-report-bad: FAIL the $(case) input failed, but not on '$(CLOCK_REPORT_BAD_LINE_$(case))'"; exit 1; };)
	@echo "clock-report-bad: PASS the tables stopped on all $(words $(CLOCK_REPORT_BAD_CASES)) bad inputs"
