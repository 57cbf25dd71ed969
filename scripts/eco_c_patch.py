#!/usr/bin/env python3
# Stepping C connections from the logical patch and the spare choice

import argparse
import re
import sys

OUTPUT_PIN = {"mux2": "X", "buf": "X", "inv": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y",
              "oai21": "Y", "xnor2": "Y", "flop": "Q"}
INPUT_PINS = {"mux2": {"S", "A0", "A1"}, "buf": {"A"}, "inv": {"A"}, "nand2": {"A", "B"},
              "nor2": {"A", "B"}, "aoi21": {"A1", "A2", "B1"}, "oai21": {"A1", "A2", "B1"},
              "xnor2": {"A", "B"}, "flop": {"D", "RESET_B"}}
NET_PREFIX = "eco_c_"


def fail(message):
    print(f"eco_c_patch: {message}", file=sys.stderr)
    sys.exit(1)


def lines_of(path):
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


# Read the logical patch
def read_logic(path):
    taps = {}
    cells = {}
    drives = []
    for number, line in lines_of(path):
        fields = line.split()
        where = f"{path}:{number}"
        if fields[0] == "tap" and len(fields) >= 3:
            taps[fields[1]] = fields[2]
        elif fields[0] in ("gate", "flop"):
            kind = fields[2] if fields[0] == "gate" else "flop"
            pins = fields[3:] if fields[0] == "gate" else fields[2:]
            if kind not in OUTPUT_PIN:
                fail(f"{where}: unknown kind {kind}")
            inputs = {}
            for pin in pins:
                match = re.fullmatch(r"(\w+)=(\w+)", pin)
                if not match:
                    fail(f"{where}: unreadable pin '{pin}'")
                inputs[match.group(1)] = match.group(2)
            if set(inputs) - INPUT_PINS[kind]:
                fail(f"{where}: {kind} has no pin {sorted(set(inputs) - INPUT_PINS[kind])}")
            if kind != "flop" and set(inputs) != INPUT_PINS[kind]:
                fail(f"{where}: {kind} needs pins {sorted(INPUT_PINS[kind])}")
            if fields[1] in cells or fields[1] in taps:
                fail(f"{where}: {fields[1]} named twice")
            cells[fields[1]] = (kind, inputs, where)
        elif fields[0] == "drive" and len(fields) == 4:
            drives.append((fields[1], fields[2], fields[3], where))
        else:
            fail(f"{where}: unreadable line '{line}'")
    return taps, cells, drives


# Read the spare choice
def read_spares(path):
    choice = {}
    for number, line in lines_of(path):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"spare_\d+_\w+", fields[1]):
            fail(f"{path}:{number}: unreadable line '{line}'")
        if fields[1] in choice.values():
            fail(f"{path}:{number}: {fields[1]} chosen twice")
        choice[fields[0]] = fields[1]
    return choice


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", default="eco/stepping_c_logic.txt")
    parser.add_argument("--spares", default="eco/stepping_c_spares.txt")
    parser.add_argument("--out", default="eco/stepping_c_connections.txt")
    args = parser.parse_args()

    taps, cells, drives = read_logic(args.logic)
    choice = read_spares(args.spares)
    if set(choice) != set(cells):
        fail(f"gates without a spare {sorted(set(cells) - set(choice))}, spares for no gate {sorted(set(choice) - set(cells))}")

    # Resolve each signal to the net that carries it
    def net_of(signal, instance, where):
        if signal in taps:
            return taps[signal]
        if signal in cells:
            return NET_PREFIX + signal
        if signal == "1":
            return re.sub(r"_[a-z0-9]+$", "_tie_high_net", instance)
        fail(f"{where}: unknown signal {signal}")

    out = ["# Stepping C connections on stepping B's database",
           f"# Written by scripts/eco_c_patch.py from {args.logic} and {args.spares}. Do not edit.",
           "# connect INSTANCE PIN NET moves the pin from its present net to NET",
           "# tied INSTANCE PIN stays on its cluster's low tie",
           ""]
    for name, (kind, inputs, where) in cells.items():
        instance = choice[name]
        spare_kind = instance.split("_", 2)[2]
        if spare_kind != kind:
            fail(f"{where}: {name} is a {kind} but {instance} is a {spare_kind}")
        out.append(f"# {name}")
        for pin in sorted(inputs):
            if inputs[pin] == "0":
                out.append(f"tied {instance} {pin}")
            else:
                out.append(f"connect {instance} {pin} {net_of(inputs[pin], instance, where)}")
        out.append(f"connect {instance} {OUTPUT_PIN[kind]} {NET_PREFIX + name}")
    for instance, pin, signal, where in drives:
        out.append(f"# {instance} {pin}")
        out.append(f"connect {instance} {pin} {net_of(signal, instance, where)}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"eco_c_patch: {len(cells)} spares, {sum(l.startswith('connect') for l in out)} connections in {args.out}")


main()
