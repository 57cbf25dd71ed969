#!/usr/bin/env python3
# Layer-by-layer comparison of two layouts

import argparse
import sys
import time

import klayout.db as kdb

# Drawing layers that a metal-only reroute may change
ROUTING_LAYERS = {
    (8, 0): "Metal1",
    (19, 0): "Via1",
    (10, 0): "Metal2",
    (29, 0): "Via2",
    (30, 0): "Metal3",
    (49, 0): "Via3",
    (50, 0): "Metal4",
    (66, 0): "Via4",
    (67, 0): "Metal5",
}
TILE = 200.0
THREADS = 4


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers(layout):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found.add((info.layer, info.datatype))
    return found


# XOR one layer of both layouts, flat, tile by tile
def xor_area(first, first_top, second, second_top, layer):
    processor = kdb.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    processor.input("a", first, first_top.cell_index(), first.layer(*layer))
    processor.input("b", second, second_top.cell_index(), second.layer(*layer))
    difference = kdb.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {layer[0]}/{layer[1]}")
    difference.merge()
    return difference.area() * first.dbu * first.dbu, difference.count()


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS streams layer by layer")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--same", action="store_true", help="fail on any difference, routing layers too")
    arguments = parser.parse_args()
    start = time.time()
    before, before_top = read(arguments.before)
    after, after_top = read(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"gds_layers: database units differ ({before.dbu} and {after.dbu})")
    print(f"gds_layers: {arguments.before} ({before_top.name}) against {arguments.after} ({after_top.name})")

    # Compare every layer that either stream holds
    all_layers = sorted(layers(before) | layers(after))
    changed = []
    for layer in all_layers:
        area, count = xor_area(before, before_top, after, after_top, layer)
        name = ROUTING_LAYERS.get(layer, "")
        state = "differs" if area > 0 or count else "same"
        print(f"gds_layers: {layer[0]:3d}/{layer[1]:<3d} {name:7s} {state:7s} {area:12.4f} um2 in {count} polygons", flush=True)
        if state == "differs":
            changed.append((layer, area))

    # Only the routing layers may differ
    masks = [f"{ROUTING_LAYERS[layer]} ({area:.4f} um2)" for layer, area in changed if layer in ROUTING_LAYERS]
    others = [f"{layer[0]}/{layer[1]} ({area:.4f} um2)" for layer, area in changed if layer not in ROUTING_LAYERS]
    print(f"gds_layers: {len(all_layers)} layers compared in {time.time() - start:.0f} s")
    print(f"gds_layers: routing layers changed: {', '.join(masks) if masks else 'none'}")
    if arguments.same and changed:
        print(f"gds_layers: FAIL, {len(changed)} layers differ where none may")
        sys.exit(1)
    if others:
        print(f"gds_layers: FAIL, other layers changed: {', '.join(others)}")
        sys.exit(1)
    if arguments.same:
        print("gds_layers: pass, every layer is the same")
    else:
        print("gds_layers: pass, no layer outside Metal1 to Metal5 and Via1 to Via4 changed")


if __name__ == "__main__":
    main()
