import sys
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": (0xffffff, 0x000000, 1),
    "padfill": (0xd0d0d0, 0x909090, 0),
    "pad": (0x707070, 0x404040, 0),
    "bond": (0xb08040, 0x805020, 0),
    "Metal5": (0x60b060, 0x60b060, 0),
    "TopMetal2": (0xe06060, 0xe06060, 0),
    "TopMetal1": (0xf0a040, 0xf0a040, 0),
    "cell": (0x4070d0, 0x4070d0, 0),
    "flop": (0x1a3a80, 0x1a3a80, 0),
    "blockage": (0xff00ff, 0xff00ff, 1),
    "macro": (0x303030, 0x000000, 0),
    "core": (0xffffff, 0x000000, 1),
    "new": (0xff2020, 0xff2020, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sopron_fwp")
indexes = {}
for number, name in enumerate(styles):
    indexes[name] = layout.layer(number + 1, 0, name)
for line in open(sys.argv[1]):
    kind, *coords = line.split()
    top.shapes(indexes[kind]).insert(db.Box(*map(int, coords)))
layout.write(sys.argv[1] + ".gds")

view = lay.LayoutView()
view.load_layout(sys.argv[1] + ".gds", True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
# with "zoom", the view is the marked cells' area and a fifth around it
if len(sys.argv) > 4 and sys.argv[4] == "zoom":
    area = db.Box()
    for shape in top.shapes(indexes["new"]).each():
        area += shape.box
    if area.empty():
        sys.exit("layout_draw: no marked cells to zoom to")
    margin = max(area.width(), area.height()) // 5
    view.zoom_box(area.enlarged(margin, margin).to_dtype(layout.dbu))
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name or props.name
    for key, (fill, frame, hollow) in styles.items():
        if props.source_layer == list(styles).index(key) + 1:
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            props.transparent = False
    view.set_layer_properties(iterator, props)
    iterator.next()
view.save_image(sys.argv[2], int(sys.argv[3]), int(sys.argv[3]))
