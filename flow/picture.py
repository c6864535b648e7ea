import os
import re

import klayout.db as db
import klayout.lay as lay

lef_files = [os.environ["FLOW_TECH_LEF"], os.environ["FLOW_SC_LEF"]] + os.environ["FLOW_MACRO_LEFS"].split()
masters = {}
for lef in lef_files[1:]:
    with open(lef) as text:
        pattern = r"^\s*MACRO\s+(\S+)\s+CLASS\s+(\w+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, kind, width, height in re.findall(pattern, text.read(), re.M | re.S):
            masters[name] = (kind, float(width), float(height))

options = db.LoadLayoutOptions()
options.warn_level = 0
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
placed = db.Layout()
placed.read(os.environ.get("FLOW_PICTURE_DEF", os.environ["FLOW_DIR"] + "/3_place.def"), options)
design = placed.top_cell()

# one box a cell, taps, fill and decap left out since they cover every row alike
picture = db.Layout()
top = picture.create_cell("placement")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
die = picture.layer(3, 0)
for inst in design.each_inst():
    name = inst.cell.name
    if name not in masters or any(part in name for part in ("tapvpwrvgnd", "__fill", "__decap")):
        continue
    kind, width, height = masters[name]
    # a placement names the lower left corner of the turned outline
    trans = inst.dcplx_trans
    turned = db.DBox(0, 0, width, height).transformed(db.DCplxTrans(1, trans.angle, trans.is_mirror(), 0, 0))
    box = turned.moved(trans.disp - turned.p1)
    top.shapes(macros if kind == "BLOCK" else cells).insert(box)
top.shapes(die).insert(design.dbbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
colors = {1: ("#2050a0", 0), 2: ("#d89080", 0), 3: ("#404040", 1)}
for properties in view.each_layer():
    color, pattern = colors[properties.source_layer]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
view.max_hier()
height = 760
width = round(height * design.dbbox().width() / design.dbbox().height())
view.save_image_with_options(os.environ["FLOW_PICTURE"], width, height, 0, 3, 0, design.dbbox().enlarged(20, 20), False)
