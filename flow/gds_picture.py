# Routed layout picture

import argparse

import klayout.db as db
import klayout.lay as lay

# Signal layers of the kit's GDS and their colours; the supply mesh on M8 and
# M9 and the cells' own layers are left out, so the routing shows
LAYERS = {
    "M2": (20, 0x4472C4),
    "M3": (30, 0x70AD47),
    "M4": (40, 0xC55A11),
    "M5": (50, 0x7030A0),
    "M6": (60, 0xBF9000),
    "M7": (70, 0xC00000),
}


def main():
    parser = argparse.ArgumentParser(description="Draw the routing layers of a GDS into a PNG.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    # Load the layout with the routing layers only
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier()
    for number, color in LAYERS.values():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    # Fit the picture to the top cell
    box = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, box, False)
    print(f"gds picture: {args.png} ({args.width} x {height}) from {args.gds}")


if __name__ == "__main__":
    main()
