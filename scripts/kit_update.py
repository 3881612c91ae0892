#!/usr/bin/env python3
import argparse
import gzip
import re
from pathlib import Path

# BANNED CELLS
# Every x1 flip-flop and scan flop in LVT and SLVT, and the SLVT full adder and majority cells.
FLOPS = ("DFFASRHQNx1", "DFFHQNx1", "DFFLQNx1", "SDFHx1", "SDFLx1")
BANNED = {f"{cell}_ASAP7_75t_{flavour}" for cell in FLOPS for flavour in ("L", "SL")}
BANNED |= {f"{cell}_ASAP7_75t_SL" for cell in ("FAx1", "MAJIxp5", "MAJx2", "MAJx3")}

# CAPACITANCE FACTORS
# Per unit length, by routing layer. M8 and M9 carry no signal and keep their values.
FACTORS = {f"M{layer}": 1.15 for layer in (1, 2, 3)}
FACTORS.update({f"M{layer}": 1.08 for layer in (4, 5, 6, 7)})

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
CELL = re.compile(r"^(\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{)", re.M)


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def liberty_files(lib_dir):
    files = []
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for family in FAMILIES:
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
                if not found:
                    raise SystemExit(f"no {family} {flavour} {corner} Liberty in {lib_dir}")
                files += found
    return files


def mark_banned(text, name):
    marked = []

    def insert(match):
        if match.group(2) in BANNED:
            marked.append(match.group(2))
            return match.group(1) + "\n    dont_use : true ;"
        return match.group(1)

    text = CELL.sub(insert, text)
    return text, marked


def scale_layer_rc(text):
    """setRC commands with each routing layer's capacitance scaled."""
    lines = []
    scaled = set()
    for line in text.splitlines():
        match = re.match(r"(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)", line)
        if match and match.group(2) in FACTORS:
            value = float(match.group(3)) * FACTORS[match.group(2)]
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
            scaled.add(match.group(2))
        # The blended estimates before routing take the larger factor.
        match = re.match(r"(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)", line)
        if match:
            value = float(match.group(3)) * max(FACTORS.values())
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
        lines.append(line)
    missing = set(FACTORS) - scaled
    if missing:
        raise SystemExit(f"layer RC file sets no capacitance for {sorted(missing)}")
    return "\n".join(lines) + "\n"


def scale_rules(text, layer_numbers):
    """Extraction rules with coupling and fringe capacitance scaled in every table of a routing layer."""
    lines = []
    factor = None
    current = None
    in_table = False
    scaled_rows = {name: 0 for name in FACTORS}
    for line in text.splitlines():
        header = re.match(r"Metal (\d+) (\S+)", line)
        if header:
            number = int(header.group(1))
            name = layer_numbers.get(number)
            # Resistance tables keep their values.
            factor = FACTORS.get(name) if header.group(2) != "RESOVER" else None
            current = name
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and factor is not None:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"unexpected table row in the extraction rules: {line!r}")
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
            scaled_rows[current] += 1
        lines.append(line)
    empty = [name for name, count in scaled_rows.items() if count == 0]
    if empty:
        raise SystemExit(f"extraction rules hold no capacitance table for {empty}")
    return "\n".join(lines) + "\n", scaled_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    platform = arguments.platform
    out = arguments.out
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # LIBERTY
    marked = set()
    for path in liberty_files(platform / "lib" / "NLDM"):
        text, cells = mark_banned(read_text(path), path.name)
        marked |= set(cells)
        name = path.name[:-3] if path.suffix == ".gz" else path.name
        (out / "lib" / name).write_text(text)
    unmarked = BANNED - marked
    if unmarked:
        raise SystemExit(f"banned cells not found in the Liberty files: {sorted(unmarked)}")
    (out / "banned.txt").write_text("\n".join(sorted(BANNED)) + "\n")

    # LAYER RC
    (out / "setRC.tcl").write_text(scale_layer_rc((platform / "setRC.tcl").read_text()))

    # EXTRACTION RULES
    # The rules number the routing layers from M1 up.
    layer_numbers = {number: f"M{number}" for number in range(1, 10)}
    rules, rows = scale_rules((platform / "rcx_patterns.rules").read_text(), layer_numbers)
    (out / "rcx_patterns.rules").write_text(rules)

    print(f"kit update: {len(BANNED)} cells marked dont_use in every corner and flavour")
    for name, factor in FACTORS.items():
        print(f"kit update: {name} capacitance x {factor}, {rows[name]} rule rows")


if __name__ == "__main__":
    main()
