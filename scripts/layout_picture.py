# Layout picture by unit

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1], sys.argv[2]

colors = {
    "other": 0xc8c8c8, "tap": 0xe0e0e0, "macro": 0x404040, "pin": 0xff0000,
    "u_search": 0x1f77b4, "u_fit": 0xff7f0e, "u_apply": 0x2ca02c, "u_win_load": 0xd62728,
    "u_cmd_unit": 0x9467bd, "u_nbr_fetch": 0x8c564b, "u_pred_fifo": 0xe377c2, "u_mv_fifo": 0x7f7f7f,
    "u_param_queue": 0xbcbd22, "u_reset_ctrl": 0x000000, "u_stall_ctrl": 0x17becf, "eco_clamp": 0xff00ff,
}
order = ["tap", "other", "u_search", "u_fit", "u_apply", "u_win_load", "u_cmd_unit", "u_nbr_fetch",
         "u_pred_fifo", "u_mv_fifo", "u_param_queue", "u_stall_ctrl", "u_reset_ctrl", "macro", "eco_clamp", "pin"]

# Draw the boxes on one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("aloe_lic")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(order)}
outline = layout.layer(100, 0)
for line in open(boxes_path):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if kind == "die":
        top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
        continue
    if kind == "pin":
        x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
    if kind == "eco_clamp":
        x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
    top.shapes(layers.get(kind, layers["other"])).insert(db.Box(x0, y0, x1, y1))

# Colour the layers and save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("aloe_lic")
view.clear_layers()
for number, name in enumerate(order + ["die"]):
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1" if name == "die" else f"{number + 1}/0@1"
    color = colors.get(name, 0x000000)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 700, 1040)
print("layout picture: wrote", picture_path)
