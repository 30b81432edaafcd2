"""Render an ECO's routed DEF to a PNG with the cells that the start DEF lacks, or cells by name, marked in red."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import load_options  # noqa: E402


def components(path):
    """Placed components of a DEF: name -> (master, x, y) in database units."""
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y = match.groups()
                placed[name] = (master, int(x), int(y))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the ECO's routed database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--mark-um", type=float, default=1.5, help="half width of a mark")
    parser.add_argument("--mark-prefix", help="mark the cells whose names begin with this, and no others")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        raise SystemExit("eco_picture: a DEF without placed components")
    # Fill is placed again around new cells, so it is not marked
    new = {name: place for name, place in final.items()
           if name not in start and not place[0].startswith(("FILLER", "DECAP", "TAPCELL"))}
    changed = {name: place for name, place in final.items()
               if name in start and start[name][0] != place[0] and not place[0].startswith("FILLER")}
    if args.mark_prefix:
        new = {name: place for name, place in final.items() if name.startswith(args.mark_prefix)}
        changed = {}
        if not new:
            raise SystemExit(f"eco_picture: no cell named {args.mark_prefix}*")
    print(f"eco_picture: {len(new)} cells marked as new, {len(changed)} start cells of another master")

    layout = db.Layout()
    layout.read(args.final, load_options(args.final))
    top = layout.top_cell()
    marks = layout.layer(db.LayerInfo(999, 0, "eco"))
    scale = layout.dbu
    half = int(args.mark_um / scale)
    for master, x, y in list(new.values()) + list(changed.values()):
        # DEF places in its own units (1000 per um here); the layout's unit is the same
        top.shapes(marks).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    for properties in view.each_layer():
        if properties.source_layer == 999:
            properties.fill_color = 0xff0000
            properties.frame_color = 0xff0000
            properties.dither_pattern = 0
            properties.width = 2
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * 1.35))


if __name__ == "__main__":
    main()
