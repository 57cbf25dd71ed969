#!/usr/bin/env python3
# Planted faults of the RTL

import argparse
import difflib
import os
import sys

# Each fault replaces one line of a committed file with a faulty one, or drops it
FAULTS = [
    ("flag_window_late", "rtl/bpd_seq.sv",
     "the pilot read window opens one edge late, from the delayed read of the issue pipeline",
     "      pilot_window <= pilot_rd_en || pilot_mixing;",
     "      pilot_window <= (read_descriptor.valid && read_descriptor.kind == PHASE_PRODUCT) || pilot_mixing;"),
    ("flag_window_early", "rtl/bpd_seq.sv",
     "the pilot read window closes as the last read is requested, before it is taken",
     "  assign pilot_window_close = channel && !pilot_read_q && phase != PHASE_PRODUCT;",
     "  assign pilot_window_close = channel && phase != PHASE_PRODUCT;"),
    ("flag_clear_wins", "rtl/bpd_input.sv",
     "a clear of pilot_mixed wins over a set in the same edge",
     "      pilot_mixed_flag    <= (pilot_wr_active & pilot_mixing) | (pilot_mixed_flag & ~status_clear[4]);",
     "      pilot_mixed_flag    <= ((pilot_wr_active & pilot_mixing) | pilot_mixed_flag) & ~status_clear[4];"),
    ("flag_no_reset", "rtl/bpd_input.sv",
     "the core reset leaves the pilot_mixed flag as it was",
     "      pilot_mixed_flag    <= 1'b0;",
     None),
    ("late_block_end_only", "rtl/bpd_pair.sv",
     "a top peak is late only at lag 128 - window or later, whatever the bottom pilot's open window",
     "  assign late_top = end_open_bottom ? {1'b0, end_start_bottom} : 8'd128;",
     "  assign late_top = 8'd128;"),
    ("gap_ignored", "rtl/bpd_seq.sv",
     "a skip never marks the block that ran before it",
     "        block_gap <= skip_seen || skip_now;",
     "        block_gap <= 1'b0;"),
    ("write_holds_read", "rtl/bpd_pilot.sv",
     "every write request holds the next read, as before the write slots",
     "  assign rd_stall      = deferred_valid & (deferred_bin[7:6] == rd_bin[7:6]);",
     "  assign rd_stall      = wr_valid | (deferred_valid & (deferred_bin[7:6] == rd_bin[7:6]));"),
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
            sys.exit(f"fault_patches: {name}: the line to change is found {len(hits)} times in {path}")
        changed = list(lines)
        if new is None:
            del changed[hits[0]]
        else:
            changed[hits[0]] = new + "\n"
        diff = difflib.unified_diff(lines, changed, f"a/{path}", f"b/{path}", n=3)
        with open(os.path.join(args.out, f"{name}.patch"), "w") as out:
            out.write(f"deliberate test bug: {what}\n")
            out.write("Written by scripts/fault_patches.py from the committed file.\n\n")
            out.writelines(diff)
        print(f"fault_patches: {name} in {path}")


main()
