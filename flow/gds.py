# ==============================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ==============================================================================

import re
import sys

import pya

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Given on the command line as -rd def_file=... -rd gds_file=... and so on.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
platform = globals()["platform"]
macros = globals()["macros"].split()

tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lef = f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"
cell_gds = f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds"
macro_lefs = [f"{platform}/lef/{macro}.lef" for macro in macros]

# The kit's SRAMs are abstracts with no layout. Their cells stay empty in the
# GDS and are judged as black boxes.
empty_allowed = re.compile(r"^fake(ram|regfile).*")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# The LEF paths are given in full, since the technology file counts its own
# from the DEF's folder and would lose the vias without an error.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef, cell_lef] + macro_lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The cells that the DEF reader made from LEF are emptied, then filled from the
# kit's GDS under the same names, so that each stays one cell instantiated by
# the top. Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

layout.read(cell_gds)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and cell.parent_cells() > 0:
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Writing from the top leaves out the kit's cells that the design does not use.
top.write(gds_file)
print(f"gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
