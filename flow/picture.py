"""Draws a layout picture of a level's GDS for the documents (klayout -zz -r flow/picture.py)."""

import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
png = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "900"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

# Metal layers by the platform's GDS numbers (M3 to M7); the M1 and M2 rails would hide the rest
colours = {30: 0x40b080, 40: 0xc0a030, 50: 0xd06030, 60: 0xa040a0, 70: 0x808080}
layout = view.active_cellview().layout()
for props in view.each_layer():
    index = props.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    number = info.layer if info else -1
    props.visible = number in colours and info.datatype == 0
    if props.visible:
        props.fill_color = colours[number]
        props.frame_color = colours[number]
        props.dither_pattern = 1

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: {png} ({width} x {height})")
