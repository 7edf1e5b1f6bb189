# Layout picture with KLayout

import os
import pya

colors = {
    "macro": 0xc0504d,
    "map": 0x4f81bd,
    "rename": 0x9bbb59,
    "retire": 0x8064a2,
    "allocators": 0xf79646,
    "operands": 0x4bacc6,
    "control": 0xd4b000,
    "other": 0xb0b0b0,
    "die": 0x000000,
    "overflow 1-4": 0xf4c542,
    "overflow 5-9": 0xe8772e,
    "overflow 10+": 0xc0151b,
}

# Read the instance boxes
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("placed")
layers = {}
for index, group in enumerate(colors):
    layers[group] = layout.layer(index, 0)
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        cell.shapes(layers[group]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# Add the overflowing global route cells over the macros
# A congestion map draws only the macros and the die under the cells that the
# global router's report lists, shaded by their overflow.
congestion = os.environ.get("PICTURE_CONGESTION")
if congestion:
    for group in colors:
        if group not in ("macro", "die") and not group.startswith("overflow"):
            cell.shapes(layers[group]).clear()
    with open(congestion) as report:
        overflow = 0
        for line in report:
            if "overflow:" in line:
                overflow = int(line.split("overflow:")[1].split()[0])
            elif line.strip().startswith("bbox ="):
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                x0, y0, x1, y1 = (float(value) for value in numbers[2:6])
                group = "overflow 1-4" if overflow < 5 else "overflow 5-9" if overflow < 10 else "overflow 10+"
                cell.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))

# Give each group its color, with the die as a frame
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, group in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % index
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 1 if group == "die" else 0
    view.insert_layer(view.end_layers(), properties)

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 2000, 560)
print("picture:", os.environ["PICTURE_PNG"])
