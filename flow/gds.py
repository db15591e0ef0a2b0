import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
build = os.environ["BUILD_DIR"]
design = "merope_rx"

# READ DEF
# LEF paths in the platform's .lyt count from the DEF's folder, so they are given here in full to keep the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final", design + ".def"), options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts from LEF are emptied and filled again from the kit's GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cell_files = [os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for macro in os.environ["MACROS"].split():
    cell_files.append(os.path.join(libs, "sg13g2_sram", "gds", macro + ".gds"))
for path in cell_files:
    layout.read(path)

# TOP ONLY
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

output.write(os.path.join(build, "final", design + ".gds"))
print(f"gds: {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
