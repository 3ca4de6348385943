import klayout.db as db
import klayout.lay as lay

# usage: klayout -zz -r flow/picture.py -rd boxes=BOXES -rd png=OUT.png, with BOXES from flow/picture.tcl

# A fresh layout with one box a cell, so the picture stays readable at this size.
names = ["die", "cell", "macro", "keepout", "pin", "new"]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
layers = {name: picture.layer(number, 0) for number, name in enumerate(names)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(400, 400)
        if kind == "new":
            box = box.enlarged(600, 600)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
styles = {
    "die": ("#000000", 1),
    "cell": ("#9fb8d0", 0),
    "macro": ("#d08020", 0),
    "keepout": ("#d02020", 0),
    "pin": ("#202020", 0),
    "new": ("#10a010", 0),
}
for number, name in enumerate(names):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    color, hollow = styles[name]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 500, 800)
