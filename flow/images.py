# Layout and congestion pictures
#
# Run as: klayout -zz -r flow/images.py -rd flow_dir=build/flow

import os
import glob
import pya

flow_dir = globals().get("flow_dir", "build/flow")
reports = os.path.join(flow_dir, "reports")
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")


def load(view, def_path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(pdk, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
                        os.path.join(pdk, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")] + \
        sorted(glob.glob(os.path.join(flow_dir, "macros", "*.lef")))
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    index = view.load_layout(def_path, options, True)
    view.max_hier()
    return view.cellview(index).layout()


def style(view, layout):
    """Colour the outlines, supply layers and pins; hide the rest."""
    colours = {"OUTLINE": 0x4a7fbf, "PLACEMENT_BLK": 0xd08030, "met4": 0x30a030, "met5": 0xb03030}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        name = (info.name or "") if info else ""
        base = name.split(".")[0]
        node.visible = base in colours or name.endswith("PIN")
        if base in colours:
            node.fill_color = colours[base]
            node.frame_color = colours[base]
            node.dither_pattern = 1 if base == "OUTLINE" else 5
        view.set_layer_properties(iterator, node)
        iterator.next()


def picture(def_path, png_path, width, height):
    view = pya.LayoutView()
    layout = load(view, def_path)
    style(view, layout)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png_path, width, height)
    print(f"images: wrote {png_path}")


def congestion(csv_path, png_path, width, height):
    """Draw the global router's usage per tile, in steps of 10%."""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    levels = [layout.layer(100 + step, 0) for step in range(11)]
    with open(csv_path) as handle:
        next(handle)
        for line in handle:
            fields = line.strip().split(",")
            x0, y0, x1, y1, value = (float(v) for v in fields[:5])
            step = max(0, min(10, int(value // 10)))
            top.shapes(levels[step]).insert(pya.DBox(x0, y0, x1, y1))
    view = pya.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#ffffff")
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        step = layout.get_info(node.layer_index()).layer - 100
        red = int(255 * step / 10)
        colour = (red << 16) | ((255 - red) << 8) | 0x40
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)
    print(f"images: wrote {png_path}")


picture(os.path.join(flow_dir, "detail_place.def"), os.path.join(reports, "layout.png"), 2000, 520)
csv = os.path.join(reports, "congestion.csv")
if os.path.exists(csv):
    congestion(csv, os.path.join(reports, "congestion.png"), 2000, 520)
else:
    raise SystemExit("images: no congestion data")
