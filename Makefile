# ==============================================================================
# Makefile : synthesis to GDS, its checks and the sign-off run
# ==============================================================================

include tools/tools.mk

SHELL   := /bin/bash
BUILD   := build
FLOW    := $(BUILD)/flow
LOGS    := $(FLOW)/logs
RTL     := rtl/gtt_pkg.sv $(filter-out rtl/gtt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC     := constraints/gtt_func.sdc
SDC_ALL := $(SDC) constraints/gtt_ports.sdc
NETLIST := $(FLOW)/synth/gtt.v

# Clock periods of every bench run, from the design description
design_field   = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($1)')
CORE_PERIOD_NS := $(call design_field,design["clocks"][0]["period_ns"])
RING_PERIOD_NS := $(call design_field,design["clocks"][1]["period_ns"])

# Verilator builds of the testbench. Verilator orders the two stages of the
# kit's reset synchronizer flop within one edge, so that both release
# together, and these builds take the project's own cell models instead.
VERILATOR_JOBS   ?= 3
VERILATOR_MODELS  = tests/cell_models.sv $(wildcard tb/macros/*.sv)
VERILATOR_BENCH   = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                    --top-module gtt_tb -j $(VERILATOR_JOBS)

# Bench files and runs of the design description, and the cell models of
# the project's simulator
BENCH_FILES   := $(call design_field," ".join(design["bench"]["files"]))
DESIGN_TESTS  := $(call design_field," ".join(arg.partition("=")[2] for arg in design["bench"]["plusargs"]))
SIM_MODELS     = $(CELL_MODELS) $(LVT_CELLS) $(wildcard tb/macros/*.sv)

export FLOW_HOME
export FLOW_DIR     := flow
export FLOW_RESULTS := $(FLOW)
export FLOW_SDC     := $(SDC)
export FLOW_NETLIST := $(NETLIST)

.PHONY: synth floorplan place checks floorplan-check cell-check reset-x-check own-checks early equiv image cts route gds signoff FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when a hash changes, so a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.$$$$.new; if cmp -s $1.$$$$.new $1; then rm -f $1.$$$$.new; else mv $1.$$$$.new $1; fi
endef

# A stage runs with the functional SDC unless a second argument names another.
define run_stage
	@mkdir -p $(LOGS)
	@echo "layout: $1"
	@start=$$(date +%s); FLOW_SDC=$(or $2,$(SDC)) $(LAYOUT_RUN) flow/$1.tcl > $(LOGS)/$1.log 2>&1 || { tail -20 $(LOGS)/$1.log; exit 1; }; \
	  echo "layout: $1 took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.log
endef

LAYOUT_COMMON := flow/setup.tcl $(SDC_ALL) tools/tools.mk

# From the clock tree on, the stages read both corners and the layout SDC.
ROUTE_SDC    := constraints/gtt_flow.sdc
ROUTE_COMMON := flow/corners.tcl $(ROUTE_SDC) $(SDC_ALL) tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(NETLIST)

$(FLOW)/synth.sum: FORCE
	$(call stamp,$@,$(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth $(LOGS)
	@rm -rf $(FLOW)/synth/stages $(FLOW)/synth/hints
	@echo "synthesis"
	@$(SYNTHESIS_RUN) $(FLOW)/synth $(SDC) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(LOGS)/synth.log || true

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
floorplan: $(FLOW)/2_6_scan.odb

$(FLOW)/2_1_floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$@,flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST))
$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.sum
	$(call run_stage,floorplan)

$(FLOW)/2_2_pins.sum: $(FLOW)/2_1_floorplan.odb FORCE
	$(call stamp,$@,flow/pins.tcl flow/pin_order.txt $(LAYOUT_COMMON) $<)
$(FLOW)/2_2_pins.odb: $(FLOW)/2_2_pins.sum
	$(call run_stage,pins)

$(FLOW)/2_3_macros.sum: $(FLOW)/2_2_pins.odb FORCE
	$(call stamp,$@,flow/macros.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/2_3_macros.odb: $(FLOW)/2_3_macros.sum
	$(call run_stage,macros)

$(FLOW)/2_4_tapcell.sum: $(FLOW)/2_3_macros.odb FORCE
	$(call stamp,$@,flow/tapcell.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/2_4_tapcell.odb: $(FLOW)/2_4_tapcell.sum
	$(call run_stage,tapcell)

$(FLOW)/2_5_pdn.sum: $(FLOW)/2_4_tapcell.odb FORCE
	$(call stamp,$@,flow/pdn.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/2_5_pdn.odb: $(FLOW)/2_5_pdn.sum
	$(call run_stage,pdn)

$(FLOW)/2_6_scan.sum: $(FLOW)/2_5_pdn.odb FORCE
	$(call stamp,$@,flow/scan.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/2_6_scan.odb: $(FLOW)/2_6_scan.sum
	$(call run_stage,scan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: $(FLOW)/3_1_place.odb

$(FLOW)/3_1_place.sum: $(FLOW)/2_6_scan.odb FORCE
	$(call stamp,$@,flow/place.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/3_1_place.odb: $(FLOW)/3_1_place.sum
	$(call run_stage,place)
	@cat $(FLOW)/reports/place_wns.txt $(FLOW)/reports/place_tns.txt

# ------------------------------------------------------------------------------
# Scan chains and clock tree
# ------------------------------------------------------------------------------
cts: $(FLOW)/4_1_cts.odb

$(FLOW)/3_2_stitch.sum: $(FLOW)/3_1_place.odb FORCE
	$(call stamp,$@,flow/stitch.tcl flow/serpentine.tcl $(LAYOUT_COMMON) $<)
$(FLOW)/3_2_stitch.odb: $(FLOW)/3_2_stitch.sum
	$(call run_stage,stitch)
	@cat $(FLOW)/reports/scan_chains.txt

$(FLOW)/4_1_cts.sum: $(FLOW)/3_2_stitch.odb FORCE
	$(call stamp,$@,flow/cts.tcl flow/serpentine.tcl $(ROUTE_COMMON) $<)
$(FLOW)/4_1_cts.odb: $(FLOW)/4_1_cts.sum
	$(call run_stage,cts,$(ROUTE_SDC))
	@cat $(FLOW)/reports/cts_summary.txt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
route: $(FLOW)/reports/final_summary.txt

$(FLOW)/5_1_grt.sum: $(FLOW)/4_1_cts.odb FORCE
	$(call stamp,$@,flow/global_route.tcl $(ROUTE_COMMON) $<)
$(FLOW)/5_1_grt.odb: $(FLOW)/5_1_grt.sum
	$(call run_stage,global_route,$(ROUTE_SDC))
	@cat $(FLOW)/reports/grt_summary.txt

$(FLOW)/5_2_route.sum: $(FLOW)/5_1_grt.odb FORCE
	$(call stamp,$@,flow/detail_route.tcl $(ROUTE_COMMON) $<)
$(FLOW)/5_2_route.odb: $(FLOW)/5_2_route.sum
	$(call run_stage,detail_route,$(ROUTE_SDC))

$(FLOW)/5_3_eco.sum: $(FLOW)/5_2_route.odb FORCE
	$(call stamp,$@,flow/eco.tcl $(ROUTE_COMMON) $<)
$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.sum
	$(call run_stage,eco,$(ROUTE_SDC))
	@cat $(FLOW)/reports/eco_before_summary.txt

$(FLOW)/6_final.sum: $(FLOW)/5_3_eco.odb FORCE
	$(call stamp,$@,flow/fill.tcl $(ROUTE_COMMON) $<)
$(FLOW)/6_final.odb: $(FLOW)/6_final.sum
	$(call run_stage,fill,$(ROUTE_SDC))

# The routed design is also timed in each sign-off mode with its own SDC.
# The final report writes the extracted parasitics that the activity check,
# the hand-off and the port arrivals read.
FINAL_MODES := func shift

$(FLOW)/6_final.spef: $(FLOW)/reports/final_summary.txt
	@test -s $@ || { echo "route: $@ is missing after the final report"; exit 1; }

$(FLOW)/reports/final_summary.txt: $(FLOW)/6_final.odb flow/final_report.tcl flow/final_mode.tcl flow/hold_buffers.tcl \
                                   $(ROUTE_COMMON) constraints/gtt_shift.sdc
	$(call run_stage,final_report,$(ROUTE_SDC))
	@for mode in $(FINAL_MODES); do \
	  echo "layout: final_mode $$mode"; \
	  FINAL_MODE=$$mode $(LAYOUT_RUN) flow/final_mode.tcl > $(LOGS)/final_mode_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/final_mode_$$mode.log; exit 1; }; \
	done
	@cat $@ $(foreach mode,$(FINAL_MODES),$(FLOW)/reports/final_$(mode).txt)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
MACROS := fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64

gds: $(FLOW)/6_final.gds doc/layout_routed.png doc/layout_floorplan.png

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb flow/gds.py
	@echo "gds"
	@klayout -zz -rd def_file=$(FLOW)/6_final.def -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd macros="$(MACROS)" -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

doc/layout_routed.png: $(FLOW)/6_final.odb flow/image_routed.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image_routed.tcl > $(LOGS)/image_routed.log 2>&1 || { tail -20 $(LOGS)/image_routed.log; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The project's own checks of what the sign-off command does not measure run
# first, each one also on a bad input that it must fail on, and each one runs
# even when another fails. The hand-off views follow, which the sign-off
# compares with the committed ones, with their model check and its bad
# inputs, then the whole sign-off. It records its
# figures by default; a release compares with a record committed before it
# (SIGNOFF_FLAGS=--release), since one run cannot do both.
# One whole sign-off run at a time: it takes up to 36 GB.
OWN_CHECKS     := floorplan-check cell-check reset-x-check scan-check bist-check activity-check grant-check \
                  ring-check mutant-proofs
OWN_CHECKS_BAD := scan-check-bad bist-check-bad activity-check-bad grant-check-bad ring-check-bad \
                  flush-check-bad reuse-check-bad turns-check-bad mutant-proofs-bad bench-seeds-bad
SIGNOFF_FLAGS  ?= --record
# The sign-off's jobs are apart from the layout's threads, which fix the
# routed result and stay at their default.
SIGNOFF_JOBS   ?= 8

.PHONY: own-checks own-checks-bad

own-checks: $(FLOW)/6_final.v
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -j 3 $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

own-checks-bad: $(FLOW)/6_final.v
	@failed=""; for check in $(OWN_CHECKS_BAD); do $(MAKE) --no-print-directory -j 3 $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks on bad inputs failed:$$failed"; exit 1; fi; echo "own checks on bad inputs: all failed as they must"

signoff: $(FLOW)/6_final.gds $(FLOW)/reports/final_summary.txt
	@status=0; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-bad || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory model-check-bad || status=1; \
	  signoff run signoff/gtt.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	  exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
checks: $(FLOW)/3_1_place.odb
	$(call run_stage,checks)
	@grep "^checks:" $(LOGS)/checks.log

floorplan-check: $(FLOW)/3_1_place.odb
	@openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "^(FAIL|check)" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(FAIL|check)" $(LOGS)/check_floorplan.log

# Gated-flop and SLVT shares of the routed netlist, which the flow keeps as
# a database alone; the netlist is written from it first.
$(FLOW)/6_final.v: $(FLOW)/6_final.odb flow/final_netlist.tcl
	$(call run_stage,final_netlist)

cell-check: $(FLOW)/6_final.v
	@python3 scripts/check_cells.py $<

# Cell models for every netlist simulation. The kit models RVT cells only:
# LVT wrappers are written into the build folder once for all of them.
CELL_MODEL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
LVT_CELLS       := $(BUILD)/lvt_cells.v

$(LVT_CELLS): scripts/lvt_models.py $(CELL_MODELS)
	@mkdir -p $(dir $@)
	@python3 scripts/lvt_models.py $@ $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v > /dev/null

# No control output unknown after reset, on the routed netlist from X
RESET_X         := $(BUILD)/reset_x
RESET_X_NETLIST ?= $(FLOW)/6_final.v

reset-x-check: $(RESET_X_NETLIST) tests/cases/reset_x_tb.sv tests/cases/gtt_dut.svh $(LVT_CELLS)
	@mkdir -p $(RESET_X)
	@$(SIM_RUN) reset_x_tb $(CELL_MODELS) $(LVT_CELLS) $(wildcard tb/macros/*.sv) \
	  $(RESET_X_NETLIST) tests/cases/reset_x_tb.sv +period_ns=$(CORE_PERIOD_NS) +ring_period_ns=$(RING_PERIOD_NS) \
	  > $(RESET_X)/sim.log 2>&1; status=$$?; \
	  grep "^reset_x:" $(RESET_X)/sim.log || tail -20 $(RESET_X)/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^reset_x: PASS" $(RESET_X)/sim.log

include mk/scan_check.mk mk/bist_check.mk mk/activity_check.mk mk/handoff.mk
include mk/grant_check.mk mk/ring_check.mk mk/flush_check.mk mk/mutant_proofs.mk
include mk/port_arrivals.mk

# Studies outside the sign-off
include mk/grant_seeds.mk mk/unit_cells.mk mk/flush_seeds.mk
include mk/clock_split.mk mk/clock_report.mk
include mk/bench_seeds.mk

early: $(FLOW)/3_1_place.odb
	signoff run signoff/gtt.toml -j $(THREADS) --early $(FLOW)/3_1_place.def --out $(FLOW)/signoff/early

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------
EQUIV      := $(FLOW)/equiv
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(foreach group,INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
REFERENCE_LIBS := $(EQUIV_LIBS) $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

equiv: $(FLOW)/3_1_place.odb
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	@$(REFERENCE_RUN) $(EQUIV)/in/ref.v $(RTL) > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }
	@$(LAYOUT_RUN) flow/netlist.tcl > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; exit 1; }
	@cp -r $(FLOW)/synth/hints $(EQUIV)/in/hints
	@for lib in $(REFERENCE_LIBS); do zcat -f $$lib > $(EQUIV)/in/$$(basename $$lib .gz); done
	@sed "s|@LIBS@|$(foreach lib,$(REFERENCE_LIBS),'in/$(notdir $(lib:.gz=))',)|; s|,\]|]|" tools/equiv.yaml > $(EQUIV)/job.yaml
	@cd $$(realpath $(EQUIV)) && $(EQUIVALENCE_RUN) job.yaml > ../logs/equiv.log 2>&1; status=$$?; tail -5 ../logs/equiv.log; exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
image: $(FLOW)/3_1_place.odb doc/layout_floorplan.png
	@mkdir -p doc
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }

# Floorplan picture for the README: units coloured by their registers,
# macros and pins, without wires
doc/layout_floorplan.png: $(FLOW)/3_1_place.odb scripts/floorplan_picture.py
	@klayout -zz -r scripts/floorplan_picture.py -rd def_file=$(FLOW)/3_1_place.def \
	  -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png_file=$@ > $(LOGS)/image_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/image_floorplan.log; exit 1; }

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------
include model/model.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_OUT      := $(BUILD)/ci
CI_COMMANDS := signoff verilator openroad sta python3 timeout $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)

.PHONY: ci ci-packages ci-function ci-flow ci-equivalence ci-early ci-floorplan ci-periods

ci-packages:
	@for command in $(CI_COMMANDS); do command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; done

ci-function:
	signoff run signoff/gtt.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-flow: checks

ci-equivalence: equiv

ci-early: early

ci-floorplan: floorplan-check

ci-periods:
	@$(MAKE) --no-print-directory -j 4 bench-seeds-short

ci:
	bash .ci/run
