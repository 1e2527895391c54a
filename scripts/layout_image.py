# ============================================================================
# layout_image.py -- PNG of a placed or routed DEF, rendered by KLayout
# ============================================================================

import glob
import os

import pya

def_file = os.environ["IMAGE_DEF"]
png_file = os.environ["IMAGE_PNG"]
width    = int(os.environ.get("IMAGE_WIDTH", "900"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ============================================================================
# Layout
# ============================================================================

options = pya.LoadLayoutOptions()
lefdef  = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# ============================================================================
# Layers
# ============================================================================

# Outlines, cells and blockages by default, so the floorplan reads at a
# glance. A routed picture names its own layers.
shown = tuple(os.environ.get("IMAGE_LAYERS", "M4,M9,OUTLINE,BLOCKAGE,PLACEMENT").split(","))
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(name in props.source for name in shown)
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
height = int(width * view.box().height() / max(view.box().width(), 1))
view.save_image(png_file, width, height)
