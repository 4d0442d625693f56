# Layout picture from DEF
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE [-rd extra_lefs="A B"]

import glob
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef/fake*.lef")))
lefs += [os.path.abspath(path) for path in globals().get("extra_lefs", "").split()]

# Read the DEF with the LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_cell_outlines = False
print(f"picture: reading {def_file}")
view = pya.LayoutView()
cell_view = view.load_layout(def_file, options, True)

# Drop texts, which only clutter a picture of this size
layout = view.cellview(cell_view).layout()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(layer).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(layer).erase(shape)

# Draw every layer of the top cell
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, 900, 900)
print(f"picture: wrote {png}")
