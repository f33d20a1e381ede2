# ==============================================================================
# fcf_gds_image.py
# Picture of the final layout from its GDS
# ==============================================================================

# Run as: klayout -zz -r flow/fcf_gds_image.py -rd gds=FILE -rd png=FILE [-rd width=800]
#
# The picture shows the routing layers of sky130hd, met1 to met5 (GDS layers
# 68 to 72, datatype 20), in the macros and in the top cell alike. It is
# meant for a README at a few hundred pixels, not for inspection.
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()

view.clear_layers()
styles = [
    (68, 0x9090a0),  # met1
    (69, 0x40a040),  # met2
    (70, 0x3060c0),  # met3
    (71, 0xe08030),  # met4
    (72, 0xa03060),  # met5
]
for number, colour in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/20@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
width = int(globals().get("width", "800"))
frame = view.cellview(0).cell.dbbox()
height = int(width * frame.height() / frame.width())
view.save_image(png, width, height)
print("fcf gds image: %s, %d x %d px" % (png, width, height))
