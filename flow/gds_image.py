# ============================================================================
# gds_image.py - picture of the whole filled GDS
# ============================================================================
# Run as: klayout -zz -r flow/gds_image.py -rd input=GDS -rd output=PNG [-rd markers=FILE]
#   [-rd window=X0,Y0,X1,Y1] (um)

import pya

PIXELS = 900

# Layers from the bottom up, each drawn over the one before, fill in a
# lighter tone. The top metals' fill is left out, since it hides the rest.
LAYERS = [
    (1,   0x9a9a9a, 0xd0d0d0),  # Activ
    (8,   0x3a7d44, 0xa8d5ae),  # Metal1
    (10,  0x2b6cb0, 0xa9c7ea),  # Metal2
    (30,  0x6b46c1, 0xc9b8ef),  # Metal3
    (50,  0xb7791f, 0xf0d29c),  # Metal4
    (67,  0xc53030, 0xf2b3b3),  # Metal5
    (126, 0x2c7a7b, None),      # TopMetal1
    (134, 0x553c9a, None),      # TopMetal2
    (39,  0x000000, None),      # seal ring
]

view = pya.LayoutView()
view.load_layout(input, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
for layer, color, fill_color in LAYERS:
    for datatype, shade in ((22, fill_color), (0, color)):
        if shade is None:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = shade
        properties.frame_color = shade
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

# Boxes to mark, one a line as NAME X0 Y0 X1 Y1 in um, grown so that each
# shows at this scale
kept_markers = []
if globals().get("markers"):
    with open(markers) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"gds_image: {markers}: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            marker = pya.Marker(view)
            marker.set(pya.DBox(x0 - 6.0, y0 - 6.0, x1 + 6.0, y1 + 6.0))
            marker.color = 0xffd700
            marker.frame_color = 0x000000
            marker.line_width = 2
            marker.dither_pattern = 0
            kept_markers.append(marker)
    print(f"gds_image: {len(kept_markers)} boxes marked")

if globals().get("window"):
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(output, PIXELS, PIXELS)
print(f"gds_image: wrote {output}")
