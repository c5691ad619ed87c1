# ============================================================================
# fill_image.py - close-up picture of one metal layer and its fill
# ============================================================================
# Run as: klayout -zz -r flow/fill_image.py -rd input=GDS -rd output=PNG
#         -rd x=UM -rd y=UM -rd size=UM [-rd layer=10]

import pya

PIXELS = 720

# Layer drawn, its fill, and the vias below and above it
metal = int(globals().get("layer", "10"))
VIA_BELOW = {8: None, 10: 19, 30: 29, 50: 49, 67: 66}
VIA_ABOVE = {8: 19, 10: 29, 30: 49, 50: 66, 67: 125}

view = pya.LayoutView()
view.load_layout(input, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")

shown = [(metal, 0, 0x2b6cb0), (metal, 22, 0xe07b39)]
for via in (VIA_BELOW.get(metal), VIA_ABOVE.get(metal)):
    if via is not None:
        shown.append((via, 0, 0x202020))
for layer, datatype, color in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

left, bottom, side = float(x), float(y), float(size)
view.zoom_box(pya.DBox(left, bottom, left + side, bottom + side))
view.save_image(output, PIXELS, PIXELS)
print(f"fill_image: wrote {output}, layer {metal} from ({left:g}, {bottom:g}) um, {side:g} um wide")
