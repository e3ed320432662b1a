# Picture of the final GDS: the routing layers M2 to M7 (GDS layers 20 to 70, datatype 0)
# of the whole block, drawn by KLayout. The cells' own layers are left out, since the
# implant and well layers cover the core and hide the wires.
# Run with: klayout -zz -rd gds=FILE -rd png=FILE -r scripts/layout_picture.py
import pya

routing = {20, 30, 40, 50, 60, 70}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    keep = props.source_layer in routing and props.source_datatype == 0
    props.visible = keep
    shown += keep
    view.set_layer_properties(it, props)
    it.next()
if shown == 0:
    raise RuntimeError("no routing layer found in " + gds)
view.zoom_fit()
view.save_image(png, 1600, 1200)
print("wrote", png, "with", shown, "layers")
