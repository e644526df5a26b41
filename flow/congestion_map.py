# klayout -zz -r flow/congestion_map.py -rd layout=LAYOUT.def -rd report=CONGESTION.rpt -rd block=LEF -rd out=MAP.png
import re
import pya as db
lay = db

text = open(report).read()
entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("map")

# DIE AND BLOCKS
design = open(globals()["layout"]).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(block).read())
width, height = float(size.group(1)), float(size.group(2))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design)
outline = picture.layer(1, 0)
top.shapes(outline).insert(db.Box(*[int(v) for v in die.groups()]))
blocks = picture.layer(2, 0)
for match in re.finditer(r"- (\S+) iwc_slice \+ \w+ \( (-?\d+) (-?\d+) \)", design):
    x, y = int(match.group(2)), int(match.group(3))
    top.shapes(blocks).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))

# OVERFLOW
# One layer a step of overflow on the gcell edge: 1 to 2, 3 to 5 and 6 or more tracks.
steps = [(1, 2, "#ffd000"), (3, 5, "#ff7000"), (6, 10**6, "#ff0000")]
for index, (low, high, color) in enumerate(steps):
    layer = picture.layer(10 + index, 0)
    for kind, over, x0, y0, x1, y1 in entries:
        if low <= int(over) <= high:
            top.shapes(layer).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for layer_index, color, fill in [(outline, "#000000", False), (blocks, "#4060a0", True)] + \
        [(picture.layer(10 + i, 0), c, True) for i, (_, _, c) in enumerate(steps)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer_index).layer}/0@1"
    props.frame_color = int(color[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = 0 if picture.get_info(layer_index).layer >= 10 else (5 if fill else 1)
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(out, 2000, 1000)
