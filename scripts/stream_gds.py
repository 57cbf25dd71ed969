"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts"""

import os
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stream_gds.py DEF GDS")
    def_file, gds_file = sys.argv[1:]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    srams = [
        "RM_IHPSG13_2P_256x32_c2_bm_bist",
        "RM_IHPSG13_1P_64x64_c2_bm_bist",
        "RM_IHPSG13_1P_256x48_c2_bm_bist",
    ]

    # Collect the kit views
    lefs = [
        f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    ] + [f"{kit}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in srams]
    layouts = [f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
        f"{kit}/libs.ref/sg13g2_sram/gds/{name}.gds" for name in srams
    ]
    layer_map = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
    for path in lefs + layouts + [layer_map, def_file]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")

    # Read the DEF with every cell taken from its GDS, never from its LEF abstract
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = layer_map
    config.macro_resolution_mode = 2
    config.macro_layout_files = layouts
    config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"stream_gds: reading {def_file}")
    layout.read(def_file, options)

    # Check that one top cell remains and no cell is left as an empty abstract
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream_gds: {len(tops)} top cells")
    top = tops[0]
    empty = [
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty()
    ]
    if empty:
        sys.exit(f"stream_gds: cells without layout: {', '.join(sorted(empty)[:10])}")
    instances = sum(1 for _ in top.each_inst())
    print(f"stream_gds: top cell {top.name}, {instances} instances, {len(list(top.each_child_cell()))} masters")

    # Write the stream
    layout.write(gds_file)
    print(f"stream_gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
