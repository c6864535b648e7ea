import os
import re

import klayout.db as db
import klayout.lay as lay

# the change's cells and nets, as the change stage lists them
used = set()
touched = set()
with open(os.environ["FLOW_CHANGE_CELLS"]) as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "cell":
            used.add(fields[1])
        elif fields and fields[0] == "net":
            touched.add(fields[1])

masters = {}
for lef in [os.environ["FLOW_SC_LEF"]] + os.environ["FLOW_MACRO_LEFS"].split():
    with open(lef) as text:
        pattern = r"^\s*MACRO\s+(\S+)\s+CLASS\s+(\w+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, kind, width, height in re.findall(pattern, text.read(), re.M | re.S):
            masters[name] = (kind, float(width), float(height))

with open(os.environ["FLOW_PICTURE_DEF"]) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

# wires of the touched nets
wires = []
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
for block in nets.split("\n    - ")[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    if name not in touched:
        continue
    for segment in re.findall(r"(?:ROUTED|NEW) (met\d|li1)[^(]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)\s*)+)", block):
        layer, points = segment
        last = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last is not None and (x, y) != last:
                wires.append((layer, last, (x, y)))
            last = (x, y)

# the window: every used cell with a margin
xs = [places[name][1] for name in used if name in places]
ys = [places[name][2] for name in used if name in places]
window = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(40, 40)

picture = db.Layout()
top = picture.create_cell("change")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(
    ("cell", "spare", "used", "macro", "met1", "met2", "met3", "met4"), start=1)}
for name, (master, x, y, orient) in places.items():
    if master not in masters:
        continue
    kind, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(window) or any(part in master for part in ("tapvpwrvgnd", "__fill", "__decap")):
        continue
    if name in used:
        layer = "used"
    elif name.startswith("spare_"):
        layer = "spare"
    else:
        layer = "macro" if kind == "BLOCK" else "cell"
    top.shapes(layers[layer]).insert(box)
for layer, start, end in wires:
    if layer in layers:
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.6)
        top.shapes(layers[layer]).insert(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
colors = {1: ("#c8c8c8", 0), 2: ("#f0b040", 0), 3: ("#d02020", 0), 4: ("#d89080", 0),
          5: ("#3060c0", 0), 6: ("#20a060", 0), 7: ("#8040c0", 0), 8: ("#202020", 0)}
for properties in view.each_layer():
    color, pattern = colors[properties.source_layer]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
view.max_hier()
height = 760
width = round(height * window.width() / window.height())
view.save_image_with_options(os.environ["FLOW_PICTURE"], min(width, 1600), height, 0, 2, 0, window, False)
print(f"change picture: {len(used)} cells, {len(wires)} wire segments, window {window}")
