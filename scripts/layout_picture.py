"""Layout picture of a placed DEF: die, macros, standard cells, M7 supply and pins."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7_tech_*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.lef_dir, "fake*.lef")))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing = False
    config.produce_special_routing = True
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # Picture layout
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("picture")
    layers = {name: picture.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "supply", "pin"], 1)}

    cell.shapes(layers["die"]).insert(top.bbox())
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("fake"):
            cell.shapes(layers["macro"]).insert(inst.bbox())
        elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell.shapes(layers["cell"]).insert(inst.bbox())
    for info in source.layer_infos():
        index = source.layer(info)
        if info.name == "M7":
            for shape in top.shapes(index).each():
                cell.shapes(layers["supply"]).insert(shape.bbox())
        if info.name in ("M4.PIN", "M5.PIN"):
            for shape in top.shapes(index).each():
                cell.shapes(layers["pin"]).insert(shape.bbox().enlarged(800, 800))

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = {
        "pin": ("#c02020", "#c02020", 0, 0),
        "supply": ("#e8a33d", "#e8a33d", 0, 0),
        "macro": ("#404040", "#9a9a9a", 0, 1),
        "cell": ("#5a8fd0", "#5a8fd0", 0, 0),
        "die": ("#000000", "#ffffff", 1, 1),
    }
    for name, (frame, fill, dither, width) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(name) + 1}/0"
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = dither
        props.width = width
        props.transparent = name == "supply"
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)


if __name__ == "__main__":
    main()
