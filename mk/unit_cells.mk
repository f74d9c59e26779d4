# ==============================================================================
# unit_cells.mk : cells, registers and area of each unit
# ==============================================================================

.PHONY: unit-cells

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
UNIT_CELLS        := $(BUILD)/unit_cells
UNIT_RTL          ?= $(RTL)
UNIT_FLAT_RESULTS ?= $(FLOW)/synth/results.txt

# ------------------------------------------------------------------------------
# Table of the units
# ------------------------------------------------------------------------------
# units.tsv holds one row for each unit and a last row for the whole design.
# The rows must add up to that last row in cells and registers, or the table
# is not written and the target fails.
define unit_table
	awk -F'\t' ' \
	  function grouped(n,  s, out) { s = sprintf("%d", n); out = ""; \
	    while (length(s) > 3) { out = "," substr(s, length(s) - 2) out; s = substr(s, 1, length(s) - 3) } return s out } \
	  NR == 1 { if ($$0 != "unit\tinstances\tcells\tregisters\tarea") exit 2; next } \
	  $$1 == "total" { whole = $$3; whole_registers = $$4; whole_area = $$5; next } \
	  NF == 5 { unit[++rows] = $$1; instances[rows] = $$2; cells[rows] = $$3; registers[rows] = $$4; area[rows] = $$5; \
	            sum += $$3; sum_registers += $$4 } \
	  END { \
	    if (rows == 0 || whole == "" || whole == 0 || sum != whole || sum_registers != whole_registers) exit 3; \
	    rule = "=================  =========  ======  =========  ========  ======"; \
	    print rule; \
	    printf "%-17s  %-9s  %-6s  %-9s  %-8s  %s\n", "Unit", "Instances", "Cells", "Registers", "Area um2", "Share"; \
	    print rule; \
	    for (i = 1; i <= rows; i++) if (instances[i] > 0) \
	      printf "%-17s  %-9d  %-6s  %-9s  %-8s  %s\n", "``" unit[i] "``", instances[i], grouped(cells[i]), \
	             grouped(registers[i]), grouped(area[i] + 0.5), sprintf("%.1f%%", 100 * cells[i] / whole); \
	    printf "%-17s  %-9s  %-6s  %-9s  %-8s  %s\n", "Total", "", grouped(whole), grouped(whole_registers), \
	           grouped(whole_area + 0.5), "100%"; \
	    print rule \
	  }' $1
endef

# ------------------------------------------------------------------------------
# Synthesis with the units kept
# ------------------------------------------------------------------------------
unit-cells: $(UNIT_RTL) $(SDC_ALL)
	@test -n "$(UNIT_SYNTHESIS_RUN)" || { echo "unit-cells: UNIT_SYNTHESIS_RUN is not set"; exit 1; }
	@rm -rf $(UNIT_CELLS)
	@mkdir -p $(UNIT_CELLS)
	@echo "unit-cells: synthesis with the units kept"
	@THREADS=$(THREADS) $(UNIT_SYNTHESIS_RUN) $(UNIT_CELLS) $(SDC) $(UNIT_RTL) > $(UNIT_CELLS)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_CELLS)/synth.log; exit 1; }
	@test -s $(UNIT_CELLS)/units.tsv || { echo "unit-cells: FAIL, no $(UNIT_CELLS)/units.tsv"; exit 1; }
	@$(call unit_table,$(UNIT_CELLS)/units.tsv) > $(UNIT_CELLS)/units.rst \
	  || { rm -f $(UNIT_CELLS)/units.rst; echo "unit-cells: FAIL, $(UNIT_CELLS)/units.tsv does not add up"; exit 1; }
	@cat $(UNIT_CELLS)/units.rst
	@kept=$$(awk -F'\t' '$$1 == "total" { print $$3 }' $(UNIT_CELLS)/units.tsv); \
	  flat=$$(awk '$$1 == "cells" { print $$2 }' $(UNIT_FLAT_RESULTS) 2> /dev/null); \
	  if [ -n "$$flat" ]; then \
	    awk -v kept=$$kept -v flat=$$flat 'BEGIN { printf "unit-cells: %d cells with the units kept, %d flat (%s), %+d or %+.1f%%\n", \
	      kept, flat, "$(UNIT_FLAT_RESULTS)", kept - flat, 100 * (kept - flat) / flat }' | tee $(UNIT_CELLS)/flat.txt; \
	  else \
	    echo "unit-cells: $$kept cells with the units kept, no flat count in $(UNIT_FLAT_RESULTS)" | tee $(UNIT_CELLS)/flat.txt; \
	  fi
