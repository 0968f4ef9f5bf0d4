# Layout picture, DEF to PNG

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
lefs = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef",
        platform + "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
lefs += [name for name in extra_lefs.split(",") if name]

# Read the cells as outlines and the blockages, without wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_obstructions = True
config.produce_regions = True

# Take macro geometry from the LEFs. The default trusts FOREIGN, so each
# macro becomes an empty cell whose frame draws black bars.
config.macro_resolution_mode = 1

# Draw the whole layout on white
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
print("picture: writing", png_file)
view.save_image(png_file, int(width), int(height))
