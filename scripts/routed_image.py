"""Picture of a routed level from its GDS: the signal and supply metal from M2 to M7 over the
die, each layer in a colour of its own (a layer with no shapes is named and left out). Drawn by KLayout's layout view
in batch mode; usage: routed_image.py GDS TOPCELL PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, topcell, png = sys.argv[1:]

# ASAP7 GDS layer numbers of the metals, datatype 0, lowest first
metals = [
    ("M2", 20, 0x5fa0d0),
    ("M3", 30, 0x60b060),
    ("M4", 40, 0xd0a030),
    ("M5", 50, 0xc05050),
    ("M6", 60, 0x9060c0),
    ("M7", 70, 0x404040),
]

view = lay.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
cell = layout.cell(topcell)
if cell is None:
    sys.exit(f"no cell {topcell} in {gds}")
view.select_cell(cell.cell_index(), index)
view.clear_layers()
drawn = []
for name, number, colour in metals:
    if layout.find_layer(number, 0) is None:
        print(f"routed picture: no shapes on {name} ({number}/0) in {gds}")
        continue
    drawn.append(name)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
box = cell.dbbox()
width = 1000
view.save_image(png, width, max(200, round(width * box.height() / box.width())))
if not drawn:
    sys.exit(f"no metal from M2 to M7 in {gds}")
print(f"routed picture: {png} from {gds} ({topcell}), layers " + ", ".join(drawn))
