# Layout picture of a DEF (klayout -zz -rd in_def=... -rd tech=... -rd out=...)
import os

import pya

# The LEF paths in the flow's technology file count from the DEF's folder (its
# real path, as the flow's make writes it), and
# the cells take their LEF geometry, since there is no GDS before routing.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
folder = os.path.dirname(os.path.realpath(in_def))
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.normpath(os.path.join(folder, lef)) for lef in lefdef.lef_files]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (236/0)"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(in_def, options, "")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()

# Cell and macro outlines, the cells' own M1 pins, the macro pins on M4 and
# the M9 bump straps. Rails and the lower straps would hide the floorplan.
view.clear_layers()
for source, colour, pattern in (("236/0", 0x909090, 1), ("19/251", 0x2050c0, 0), ("40/251", 0xe07000, 0), ("90/0", 0x60a060, 1)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
view.zoom_fit()
view.save_image(out, 1600, 1320)
print(f"image: {out}")
