# Layout picture of a placed or routed level
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=PNG [-rd lefs="A B"] [-rd gds=FILE]
import os

import pya

lyp = "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp"
width = int(globals().get("width", "900"))
out = globals()["out"]

# Read the routed GDS, or the DEF with the technology and cell LEFs
options = pya.LoadLayoutOptions()
if globals().get("gds"):
    source = globals()["gds"]
else:
    source = globals()["def"]
    options.lefdef_config.lef_files = globals().get("lefs", "").split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1

# Draw the whole outline, layers as the platform colours them
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
view.load_layer_props(lyp.replace("$FLOW_HOME", os.environ["FLOW_HOME"]))
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / max(box.width(), 1))
print(f"picture: {source} -> {out}, {width} x {height}")
view.save_image(out, width, height)
