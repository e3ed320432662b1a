# Picture of 2.0's GDS: routing layers M2 to M7 as light grey outlines, with each spare group
# drawn on top as a square of 5 um at its first flop, from the spare map.
# Run with: klayout -zz -rd gds=FILE -rd spares=FILE -rd png=FILE -r flow2/marked_picture.py
import pya

routing = {20, 30, 40, 50, 60, 70}
colors = {"lane": 0xd7191c, "north": 0x2b83ba}
size = 5.0

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.max_hier()
view.add_missing_layers()

# Marks
# One square a group, coloured by region, on layers of their own above the GDS's layers.
counts = {}
layers = {}
with open(spares) as handle:
    header = None
    for line in handle:
        if line.startswith("#"):
            continue
        fields = line.strip().split(",")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        if not row["instance"].endswith("_ff0"):
            continue
        role = "lane" if row["region"].startswith("lane") else "north"
        if role not in layers:
            layers[role] = layout.layer(1000 + len(layers), 0)
        x = float(row["x_um"])
        y = float(row["y_um"])
        box = pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        top.shapes(layers[role]).insert(box)
        counts[role] = counts.get(role, 0) + 1
if not counts:
    raise RuntimeError("no spare group in " + spares)
view.add_missing_layers()

shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    role = [name for name, layer in layers.items() if layout.get_info(layer).layer == props.source_layer
            and props.source_layer >= 1000]
    if role:
        props.visible = True
        props.fill_color = colors[role[0]]
        props.frame_color = colors[role[0]]
        props.dither_pattern = 0
    else:
        keep = props.source_layer in routing and props.source_datatype == 0
        props.visible = keep
        props.fill_color = 0xd0d0d0
        props.frame_color = 0xd0d0d0
        props.dither_pattern = 1
        shown += keep
    view.set_layer_properties(it, props)
    it.next()
if shown == 0:
    raise RuntimeError("no routing layer found in " + gds)

view.zoom_fit()
view.save_image(png, 1600, 1200)
print("wrote", png, "with", shown, "layers and spare groups", counts)
