"""Render a DEF or GDS of moresca_dpd to a small PNG for the run records."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay


def load_options(layout):
    """Options that read a DEF with the platform's LEFs, or a GDS as it is."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    options = db.LoadLayoutOptions()
    if layout.endswith(".def"):
        config = options.lefdef_config
        lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
        config.lef_files = lefs
        config.macro_resolution_mode = 1
        options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()
    options = load_options(args.layout)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.layout, options, True)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * 1.35)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
