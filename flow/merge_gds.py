"""Stream the routed DEF to GDS: python flow/merge_gds.py FINAL.def FINAL.gds

The kit has no drawn layout of the SRAM macro, so it stays as the pin shapes of its LEF view.
"""

import os
import re
import sys
from pathlib import Path

import klayout.db as db

MACROS = {"fakeram_256x128"}


def components(def_path):
    text = def_path.read_text()
    start = text.index("\nCOMPONENTS ")
    return text[start:text.index("\nEND COMPONENTS", start)]


def main():
    def_path, gds_path = (Path(arg).resolve() for arg in sys.argv[1:3])
    platform = Path(os.environ["PLATFORM_DIR"])

    # the layer map is the platform's; its LEF paths would count from the DEF's folder, so they are
    # given here in full
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = platform / "lef"
    # placement blockages and regions are no drawn layers
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.lef_files = [str(lef_dir / name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )]

    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()

    # cell layouts from the kit
    drawn = {}
    for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*.gds")):
        library = db.Layout()
        library.read(str(gds))
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))

    # the masters that the DEF places, as against the via cells that the reader makes
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components(def_path), re.M)) - MACROS
    missing = sorted(masters - drawn.keys())
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name in masters and cell.name in drawn:
            library, index = drawn[cell.name]
            cell.clear()
            cell.copy_tree(library.cell(index))
            replaced += 1
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    layout.write(str(gds_path))
    print(f"merge_gds: {replaced} cells from the kit's layouts, {len(MACROS)} macro kept as its LEF view, "
          f"top {top.name}, written to {gds_path}")


if __name__ == "__main__":
    main()
