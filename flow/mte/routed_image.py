# Picture of the routed top

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, partition_lef, picture = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the final DEF with the kit's LEFs, the SRAM's and the partition's
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeram_256x64.lef"),
    partition_lef,
]
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# Show the outlines and the wires on M6 and M7, which alone cross the
# partitions and the SRAMs
shown = {"OUTLINE", "M6", "M7"}
for layer in view.each_layer():
    layer.visible = layer.source_name in shown or layer.name in shown

# Draw about 500 pixels high, as wide as the die's aspect gives
print(f"image: writing {picture}")
view.save_image(picture, 800, 504)
