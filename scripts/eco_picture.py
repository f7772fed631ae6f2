# ECO picture: the changed wires and the spares taken, over the macros
# Run as: klayout -zz -r scripts/eco_picture.py -rd layout_def=FINAL.def -rd nets=NETS.txt
#   -rd spares=SPARES.tsv -rd png=OUT.png

import re

import pya

print(f"eco picture: reading {layout_def}")
text = open(layout_def).read()
changed = {line.strip() for line in open(nets) if line.strip()}
taken = {line.split("\t")[1] for line in list(open(spares))[1:] if line.strip()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "spare", "taken", "wire"], 1)}

# Draw the die, the macros and the spare cells
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
top.shapes(layers["die"]).insert(pya.Box(*[int(value) for value in die.groups()]))
sizes = {"fakeram_256x128": (16720, 84000), "fakeram_256x64": (16720, 42000)}
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    x, y = int(x), int(y)
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers["macro"]).insert(pya.Box(x, y, x + width, y + height))
    elif name.startswith("spare_"):
        layer = layers["taken"] if name in taken else layers["spare"]
        top.shapes(layer).insert(pya.Box(x - 1000, y - 1000, x + 2500, y + 2500) if name in taken else pya.Box(x, y, x + 400, y + 270))

# Draw the wires of the changed nets, each segment as a thin box
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
    if match.group(1) not in changed:
        continue
    routing = re.sub(r"RECT \( [^)]* \)", "", match.group(2))
    for path in re.split(r"\+ ROUTED|NEW", routing)[1:]:
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            top.shapes(layers["wire"]).insert(pya.Box(min(x0, x1) - 300, min(y0, y1) - 300, max(x0, x1) + 300, max(y0, y1) + 300))

# Render the picture
view = pya.LayoutView()
index = view.show_layout(layout, False)
colors = {"die": 0x808080, "macro": 0x4060c0, "spare": 0x40a040, "taken": 0xff2020, "wire": 0xffa000}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0 if name in ("taken", "wire") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 870)
print(f"eco picture: {len(changed)} nets, {len(taken)} spares, written to {png}")
