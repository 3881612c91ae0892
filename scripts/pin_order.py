#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", re.M | re.S)


def pins(def_text):
    """Signal pins of a DEF with their layer and place, in microns."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
    section = def_text[def_text.index("\nPINS "):def_text.index("END PINS")]
    found = []
    for entry in re.split(r"\n\s*-\s+", section)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry).group(1)
        x, y = (int(value) for value in re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry).groups())
        found.append((name, layer, x, y))
    return units, die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--edge", required=True, choices=("north", "south"))
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    units, die, found = pins(arguments.def_file.read_text())

    # A pin lies on the edge whose line it touches; the list runs west to east.
    edge_y = die[3] if arguments.edge == "north" else die[1]
    tolerance = units // 10
    edge = sorted((x, name, layer) for name, layer, x, y in found if abs(y - edge_y) <= tolerance)
    if not edge:
        raise SystemExit(f"no pin on the {arguments.edge} edge of {arguments.def_file}")
    lines = [f"# {arguments.edge} edge of acq_top, west to east: pin, layer, x (um) from the die's west edge",
             "# written by scripts/pin_order.py from the final DEF"]
    lines += [f"{name} {layer} {(x - die[0]) / units:.3f}" for x, name, layer in edge]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
