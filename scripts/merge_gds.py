#!/usr/bin/env python3
"""Stream a routed DEF of lahti_bcd to GDS, with the cells' and SRAMs' own layouts in place of their LEF views."""
import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    config.lef_files += [os.path.join(platform, "lef", name + ".lef") for name in SRAMS]
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # the LEF views only stand in for the layouts, so each is emptied and filled from its GDS
    sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    sources += [os.path.join(platform, "gds", name + ".gds") for name in SRAMS]
    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = set()
    for source in sources:
        library = db.Layout()
        library.read(source)
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)
    leftovers = sorted(name for name in used - replaced if name.startswith(("sg13g2_", "RM_")))
    if leftovers:
        sys.exit(f"merge_gds: no layout for {leftovers[:10]}")
    layout.write(gds_path)
    print(f"merge_gds: wrote {gds_path} with top cell {top.name}")


if __name__ == "__main__":
    main()
