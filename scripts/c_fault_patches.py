#!/usr/bin/env python3
# Planted faults of stepping C

import argparse
import difflib
import os
import sys

# Each fault replaces one line of a committed file with a faulty one, or drops it
FAULTS = [
    ("c_window_late", "eco/stepping_c.patch",
     "the pilot read window opens one edge late, from the delayed read of the issue pipeline",
     "+      pilot_window <= pilot_rd_en || pilot_mixing;",
     "+      pilot_window <= (read_descriptor.valid && read_descriptor.kind == PHASE_PRODUCT) || pilot_mixing;"),
    ("c_window_early", "eco/stepping_c.patch",
     "the pilot read window closes as the last read is requested, before it is taken",
     "+  assign pilot_window_close = channel && !pilot_read_q && phase != PHASE_PRODUCT;",
     "+  assign pilot_window_close = channel && phase != PHASE_PRODUCT;"),
    ("c_clear_wins", "eco/stepping_c.patch",
     "a clear of pilot_mixed wins over a set in the same edge",
     "+      pilot_mixed_flag    <= (pilot_wr_valid & pilot_mixing) | (pilot_mixed_flag & ~status_clear[4]);",
     "+      pilot_mixed_flag    <= ((pilot_wr_valid & pilot_mixing) | pilot_mixed_flag) & ~status_clear[4];"),
    ("c_flag_reset_tied", "eco/stepping_c_connections.txt",
     "the reset of the pilot_mixed flip-flop stays on its cluster's high tie",
     "connect spare_62_flop RESET_B net6576",
     None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/faults")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, path, what, old, new in FAULTS:
        lines = open(path).read().splitlines(keepends=True)
        hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == old]
        if len(hits) != 1:
            sys.exit(f"c_fault_patches: {name}: the line to change is found {len(hits)} times in {path}")
        changed = list(lines)
        if new is None:
            del changed[hits[0]]
        else:
            changed[hits[0]] = new + "\n"
        diff = difflib.unified_diff(lines, changed, f"a/{path}", f"b/{path}", n=3)
        with open(os.path.join(args.out, f"{name}.patch"), "w") as out:
            out.write(f"deliberate test bug: {what}\n")
            out.write("Written by scripts/c_fault_patches.py from the committed file.\n\n")
            out.writelines(diff)
        print(f"c_fault_patches: {name} in {path}")


main()
