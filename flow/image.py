# Layout picture of a DEF, for the README and the run records
# klayout -z -nc -rx -r flow/image.py -rd def=X.def -rd png=X.png
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + sorted(
    glob.glob(srams + "/*.lef"))
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = platform + "/sg13g2.map"


view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# The top straps cover the cells, so they are left out
hidden = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.name.startswith(hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1600, 1340)
