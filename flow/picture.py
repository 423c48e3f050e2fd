# ============================================================================
# picture.py : small PNG of a merged layout
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("picture: " + out)
