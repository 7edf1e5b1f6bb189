# Draw the boxes that scripts/eco_window.tcl writes, with KLayout

import os
import pya

colors = {
    "macro": 0xc0504d,
    "tap": 0xd0d0d0,
    "logic": 0x9db3d6,
    "repair": 0x8064a2,
    "new": 0x2ca02c,
    "guide": 0xf79646,
    "marker": 0xc0151b,
    "window": 0x000000,
}
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("window")
layers = {group: layout.layer(index, 0) for index, group in enumerate(colors)}
window = None
with open(os.environ["WINDOW_BOXES"]) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "window":
            window = box
        cell.shapes(layers[group]).insert(box)
if window is None:
    raise SystemExit("eco_window: no window box")
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, group in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % index
    properties.fill_color = colors[group]
    properties.frame_color = 0x404040 if group in ("logic", "repair", "new", "tap") else colors[group]
    properties.dither_pattern = 1 if group in ("window", "guide") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(window.left * 0.001, window.bottom * 0.001, window.right * 0.001, window.top * 0.001))
view.save_image(os.environ["WINDOW_PNG"], 1000, 1000)
print("eco_window:", os.environ["WINDOW_PNG"])
