# ==============================================================================
# handoff.mk : views of the routed block for chip integration
# ==============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_DB      := $(FLOW)/6_final.odb
HANDOFF_GDS     := $(FLOW)/6_final.gds
HANDOFF_VCD     := $(ACTIVITY_FIRST)/workload.window.vcd
HANDOFF_VIEWS   := gtt.lef gtt_slow.lib gtt_fast.lib gtt_func.sdc gtt_shift.sdc gtt_pins.txt
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SCRIPT  := scripts/handoff_views.py
HANDOFF_SDC     := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
RUN             ?= $(shell git rev-parse HEAD)

HANDOFF_FILES := gtt.odb gtt.gds gtt.v gtt_lvs.v $(HANDOFF_VIEWS) \
                 $(foreach corner,$(HANDOFF_CORNERS),gtt_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),reports/timing_$(mode).txt reports/ports_$(mode).txt) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),reports/setup_$(mode)_$(corner).txt reports/hold_$(mode)_$(corner).txt)) \
                 reports/power.txt reports/ir_drop.txt reports/ir_VDD.png reports/ir_VSS.png \
                 reports/model_check.txt reports/model_ports.txt reports/parasitics.txt

export HANDOFF_DB
export HANDOFF_DIR  := $(HANDOFF)
export HANDOFF_WORK
export HANDOFF_VCD

.PHONY: handoff handoff-files handoff-views model-check model-check-bad
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/gtt_$(corner).lib $(HANDOFF_WORK)/flat_$(corner).txt) \
            $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/gtt_$(mode).sdc)

# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------
# An existing routed database is taken as it stands. Make would otherwise
# follow the flow's content stamps back to synthesis, and a changed stage
# script would start the layout again. The views follow the database through
# a content stamp of their own, and one layout run goes at a time. A
# missing database is made by the flow as usual.
HANDOFF_KEEP := $(foreach file,$(HANDOFF_DB) $(HANDOFF_GDS),$(if $(wildcard $(file)),-o $(file)))

handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 $(HANDOFF_KEEP) handoff-files

handoff-files: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@for file in $(HANDOFF_FILES); do [ -s $(HANDOFF)/$$file ] || { echo "handoff: FAIL $$file is missing or empty"; exit 1; }; done
	@python3 $(HANDOFF_SCRIPT) manifest $(HANDOFF) "$(RUN)"

# ------------------------------------------------------------------------------
# Database and GDS
# ------------------------------------------------------------------------------
# The merged GDS is made from the DEF beside the database and must not be older.
$(HANDOFF_WORK)/database.sum: FORCE | $(HANDOFF_DB) $(HANDOFF_GDS)
	@[ ! $(HANDOFF_GDS) -ot $(HANDOFF_DB) ] || { echo "handoff: FAIL $(HANDOFF_GDS) is older than $(HANDOFF_DB) (make gds)"; exit 1; }
	$(call stamp,$@,$(HANDOFF_DB) $(HANDOFF_GDS))

$(HANDOFF)/gtt.odb: $(HANDOFF_WORK)/database.sum
	@cp $(HANDOFF_DB) $@

$(HANDOFF)/gtt.gds: $(HANDOFF_WORK)/database.sum
	@cp $(HANDOFF_GDS) $@

# ------------------------------------------------------------------------------
# Layout runs
# ------------------------------------------------------------------------------
# $1 script, $2 log name, $3 settings for the run
define handoff_layout_run
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	@echo "handoff: $2"
	@$3 $(LAYOUT_RUN) flow/handoff_$1.tcl > $(HANDOFF_LOGS)/$2.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$2.log; exit 1; }
endef

HANDOFF_LAYOUT := $(HANDOFF)/gtt.v $(HANDOFF)/gtt_lvs.v $(HANDOFF)/gtt_slow.spef $(HANDOFF)/gtt_fast.spef \
                  $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/supply.txt $(HANDOFF_WORK)/pins.txt

$(HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/database.sum flow/handoff_layout.tcl
	$(call handoff_layout_run,layout,layout)

$(HANDOFF_WORK)/gtt_%.lib: $(HANDOFF)/gtt_%.spef $(HANDOFF_WORK)/database.sum flow/handoff_model.tcl $(HANDOFF_SDC)
	$(call handoff_layout_run,model,model_$*,HANDOFF_CORNER=$*)

$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF)/gtt_%.spef $(HANDOFF_WORK)/database.sum flow/handoff_flat.tcl $(HANDOFF_SDC)
	$(call handoff_layout_run,flat,flat_$*,HANDOFF_CORNER=$*)

HANDOFF_MODE_OUT := $(HANDOFF_WORK)/gtt_%.sdc $(HANDOFF_REPORTS)/timing_%.txt $(HANDOFF_REPORTS)/ports_%.txt \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/setup_%_$(corner).txt $(HANDOFF_REPORTS)/hold_%_$(corner).txt)

$(HANDOFF_MODE_OUT): $(HANDOFF)/gtt_slow.spef $(HANDOFF)/gtt_fast.spef $(HANDOFF_WORK)/database.sum \
    flow/handoff_mode.tcl flow/corners.tcl $(HANDOFF_SDC)
	$(call handoff_layout_run,mode,mode_$*,HANDOFF_MODE=$* FLOW_SDC=constraints/gtt_$*.sdc)

$(HANDOFF_WORK)/VDD.vsrc $(HANDOFF_WORK)/VSS.vsrc &: signoff/gtt.toml $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_WORK)
	@python3 $(HANDOFF_SCRIPT) sources signoff/gtt.toml $(HANDOFF_WORK)

$(HANDOFF_WORK)/VDD.voltage.csv $(HANDOFF_WORK)/VSS.voltage.csv &: $(HANDOFF_WORK)/VDD.vsrc $(HANDOFF_WORK)/VSS.vsrc \
    $(HANDOFF)/gtt_slow.spef $(HANDOFF_VCD) $(HANDOFF_WORK)/database.sum flow/handoff_power_grid.tcl $(HANDOFF_SDC)
	$(call handoff_layout_run,power_grid,power_grid)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
$(HANDOFF)/gtt.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/supply.txt $(HANDOFF_SCRIPT)
	@python3 $(HANDOFF_SCRIPT) lef $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/supply.txt $@

$(HANDOFF)/gtt_%.lib: $(HANDOFF_WORK)/gtt_%.lib $(HANDOFF_SCRIPT)
	@python3 $(HANDOFF_SCRIPT) liberty $< $@

$(HANDOFF)/gtt_%.sdc: $(HANDOFF_WORK)/gtt_%.sdc $(HANDOFF_SCRIPT)
	@python3 $(HANDOFF_SCRIPT) sdc $< $@

$(HANDOFF)/gtt_pins.txt: $(HANDOFF_WORK)/pins.txt flow/pin_order.txt $(HANDOFF_SCRIPT)
	@python3 $(HANDOFF_SCRIPT) pins $(HANDOFF_WORK)/pins.txt flow/pin_order.txt $@

$(HANDOFF_REPORTS)/parasitics.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gtt_$(corner).spef) $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	@python3 $(HANDOFF_SCRIPT) spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gtt_$(corner).spef) $@

# ------------------------------------------------------------------------------
# Power and IR reports
# ------------------------------------------------------------------------------
# The activity check's results are summarized as they stand and never rerun
# from here. The summary is written on every call, so that missing results
# always fail.
$(HANDOFF_REPORTS)/power.txt: FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	@python3 $(HANDOFF_SCRIPT) power $(ACTIVITY_FIRST) $(HANDOFF_REPORTS)

$(HANDOFF_REPORTS)/ir_drop.txt $(HANDOFF_REPORTS)/ir_VDD.png $(HANDOFF_REPORTS)/ir_VSS.png &: \
    $(HANDOFF_WORK)/VDD.voltage.csv $(HANDOFF_WORK)/VSS.voltage.csv $(HANDOFF_WORK)/pins.txt $(HANDOFF_SCRIPT)
	@python3 $(HANDOFF_SCRIPT) ir $(HANDOFF_WORK) $(HANDOFF_REPORTS)

# ------------------------------------------------------------------------------
# Liberty models against the flat block
# ------------------------------------------------------------------------------
# Each model is compared with the flat paths of its own corner. The
# comparison runs on every call, so that a failed one always fails again.
MODEL_CHECK       := $(HANDOFF_REPORTS)/model_check.txt $(HANDOFF_REPORTS)/model_ports.txt
MODEL_CHECK_SDC   := $(wildcard constraints/*.sdc)
MODEL_CHECK_PAIRS  = $(foreach corner,$(HANDOFF_CORNERS),$(corner):$1/gtt_$(corner).lib:$2/flat_$(corner).txt)

model-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 $(HANDOFF_KEEP) $(firstword $(MODEL_CHECK))

$(MODEL_CHECK) &: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gtt_$(corner).lib $(HANDOFF_WORK)/flat_$(corner).txt) FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	@python3 scripts/model_check.py compare $(MODEL_CHECK) $(call MODEL_CHECK_PAIRS,$(HANDOFF),$(HANDOFF_WORK)) \
	  --sdc $(MODEL_CHECK_SDC) > $(HANDOFF_LOGS)/model_check.log 2>&1; status=$$?; \
	  grep "^model-check:" $(HANDOFF_LOGS)/model_check.log || tail -5 $(HANDOFF_LOGS)/model_check.log; exit $$status

# The check of the check takes the views and paths as they stand, and must
# fail on each case with its own message: a Liberty line that does not parse,
# a stray line among the flat paths, a missing model, and the slow models
# against the fast block.
MODEL_BAD := $(HANDOFF_WORK)/model_bad

model-check-bad:
	@for file in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gtt_$(corner).lib $(HANDOFF_WORK)/flat_$(corner).txt); do \
	  [ -s $$file ] || { echo "model-check-bad: FAIL $$file is missing (make handoff)"; exit 1; }; done
	@rm -rf $(MODEL_BAD) && mkdir -p $(addprefix $(MODEL_BAD)/,unparsed stray missing swapped)
	@for corner in $(HANDOFF_CORNERS); do \
	  sed '0,/timing_type : setup_rising;/s//timing_type setup_rising;/' $(HANDOFF)/gtt_$$corner.lib > $(MODEL_BAD)/unparsed/gtt_$$corner.lib; \
	  cp $(HANDOFF_WORK)/flat_$$corner.txt $(MODEL_BAD)/unparsed/; \
	  cp $(HANDOFF)/gtt_$$corner.lib $(MODEL_BAD)/stray/; \
	  sed '2a stray line' $(HANDOFF_WORK)/flat_$$corner.txt > $(MODEL_BAD)/stray/flat_$$corner.txt; \
	  cp $(HANDOFF_WORK)/flat_$$corner.txt $(MODEL_BAD)/missing/; \
	done
	@cp $(HANDOFF)/gtt_slow.lib $(MODEL_BAD)/missing/
	@cp $(HANDOFF)/gtt_slow.lib $(HANDOFF)/gtt_fast.lib $(MODEL_BAD)/swapped/
	@cp $(HANDOFF_WORK)/flat_fast.txt $(MODEL_BAD)/swapped/flat_slow.txt
	@cp $(HANDOFF_WORK)/flat_slow.txt $(MODEL_BAD)/swapped/flat_fast.txt
	@failed=""; for case in unparsed stray missing swapped; do \
	  case $$case in unparsed) want="expected";; stray) want="unparsed line";; missing) want="missing or empty";; swapped) want="misses";; esac; \
	  python3 scripts/model_check.py compare $(MODEL_BAD)/$$case/report.txt $(MODEL_BAD)/$$case/ports.txt \
	    $(call MODEL_CHECK_PAIRS,$(MODEL_BAD)/$$case,$(MODEL_BAD)/$$case) --sdc $(MODEL_CHECK_SDC) > $(MODEL_BAD)/$$case.log 2>&1; \
	  status=$$?; line=$$(grep "^model-check: FAIL" $(MODEL_BAD)/$$case.log | head -1); \
	  if [ $$status -eq 1 ] && echo "$$line" | grep -q "$$want"; then echo "model-check-bad: $$case failed as it must: $$line"; \
	  else echo "model-check-bad: $$case did not fail as it must (exit $$status)"; tail -3 $(MODEL_BAD)/$$case.log; failed="$$failed $$case"; fi; \
	done; [ -z "$$failed" ] || { echo "model-check-bad: FAIL$$failed"; exit 1; }

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
handoff-views:
	@for view in $(HANDOFF_VIEWS); do [ -s $(HANDOFF)/$$view ] || { echo "handoff-views: FAIL $(HANDOFF)/$$view is missing or empty"; exit 1; }; done
	@mkdir -p views
	@for view in $(HANDOFF_VIEWS); do cp $(HANDOFF)/$$view views/$$view; done
	@echo "handoff-views: $(HANDOFF_VIEWS) copied into views/"
