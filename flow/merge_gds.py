#!/usr/bin/env python3
# GDS of a stage's DEF, drawn by KLayout

import argparse
import os
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--macros", nargs="*", default=[], help="GDS abstracts of the project's own macros")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEF views of the project's own macros")
    arguments = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # Take the layer map and reader settings from the platform's technology
    technology = kdb.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Read the LEFs by their full paths, since relative ones count from the DEF's folder, and draw
    # cells and macros from their GDS only; a kit memory without GDS stays an empty black box
    config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [str(platform / "lef" / "fakeram_256x64.lef")] + [str(Path(lef).resolve()) for lef in arguments.lefs]
    config.macro_layout_files = [str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")] + [
        str(Path(gds).resolve()) for gds in arguments.macros
    ]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: {top.name}, {layout.cells()} cells, writing {arguments.gds_file}")
    layout.write(arguments.gds_file)


if __name__ == "__main__":
    main()
