import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# PLACEMENTS OF BOTH LAYOUTS
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def placements(path):
    cells = {}
    die = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None or not cells:
        sys.exit(f"eco1_picture: no die area or no placed cells in {path}")
    return cells, die


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    name = None
    return sizes


before, _ = placements(os.environ["BEFORE_DEF"])
after, die = placements(os.environ["AFTER_DEF"])
sizes = master_sizes(os.environ["LEFS"].split())

# CLASSES
# Fill, decap and tap cells are left out, so the logic can be seen.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("srio_trunk_eco1")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "kept": layout.layer(3, 0),
    "changed": layout.layer(4, 0),
    "added": layout.layer(5, 0),
}
top.shapes(layers["die"]).insert(die)

counts = {"kept": 0, "changed": 0, "added": 0, "macro": 0}
for name, (master, x, y) in after.items():
    if re.match(r"sg13g2_(fill|decap|antennanp)", master) or name.startswith(("FILLER_", "TAP_")):
        continue
    if master not in sizes:
        sys.exit(f"eco1_picture: no size for {master}")
    width, height = sizes[master]
    if master.startswith("RM_"):
        kind = "macro"
    elif name not in before:
        kind = "added"
    elif before[name] != (master, x, y):
        kind = "changed"
    else:
        kind = "kept"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
style = {
    "die": (0xffffff, 0),
    "macro": (0x6a8cc7, 0),
    "kept": (0xc8c8c8, 0),
    "changed": (0xf08c00, 0),
    "added": (0xd01c1c, 0),
}
# The last layer in the list is drawn on top.
for kind in ("die", "kept", "macro", "changed", "added"):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = style[kind][0]
    properties.frame_color = 0x000000 if kind == "die" else style[kind][0]
    properties.dither_pattern = style[kind][1]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.to_dtype(layout.dbu).enlarged(20, 20))
width = int(os.environ.get("WIDTH", "520"))
height = round(width * (die.height() + 40000) / (die.width() + 40000))
view.save_image(os.environ["IMAGE"], width, height)
print(f"eco1_picture: {counts['added']} cells added, {counts['changed']} resized or moved, "
      f"{counts['kept']} kept, {counts['macro']} macros, image {os.environ['IMAGE']} {width} x {height}")
