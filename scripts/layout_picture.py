# Renders a placed DEF or a GDS to PNG with KLayout:
#   klayout -zz -r scripts/layout_picture.py -rd infile=X.def -rd outfile=X.png
import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")

# VIEWS
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
    [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in macros]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

# PICTURE
view = pya.LayoutView()
view.load_layout(infile, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(outfile, 1400, 1000)
