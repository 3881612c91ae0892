#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, from its power and activity reports."""

import argparse
import collections
import gzip
import pathlib
import re
import sys


def read_activity(path):
    # set "::so::activity(NAME)" {DENSITY DUTY}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in open(path):
        # The file ends with the loop that applies the table
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"power_breakdown: unparsed activity line: {line.strip()}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        sys.exit(f"power_breakdown: no core_clk activity in {path}")
    return activity


def clock_pin_energy(lib_path):
    # Energy of one clock transition of a macro, as the mean of its rise and fall tables
    opener = gzip.open if str(lib_path).endswith(".gz") else open
    text = opener(lib_path, "rt").read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
    if not pin:
        sys.exit(f"power_breakdown: no clk pin in {lib_path}")
    values = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not table:
            sys.exit(f"power_breakdown: no {kind} on clk of {cell}")
        numbers = [float(v) for v in table.group(1).split(",")]
        values.append(sum(numbers) / len(numbers))
    return cell, sum(values) / 2.0 * 1e-12


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill"
    if name.startswith(("clkbuf_", "clkload", "clkinv")) or cell.startswith("ICG"):
        return "clock"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL", "DLH")):
        return "register"
    return "combinational"


def unit_of(name):
    top = name.split(".")[0].split("/")[0]
    if top.startswith(("u_",)):
        return top
    return "(tree, repair and scan buffers)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off command's folder of one level, such as build/signoff/acq")
    parser.add_argument("--ram-mw", type=float, nargs=2, default=[3.0, 1.0],
                        help="assumed power of a 256x64 and of the 64x28 RAM, in mW")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    activity = read_activity(run / "activity" / "activity.tcl")
    energy = dict(clock_pin_energy(lib) for lib in sorted((run / "power").glob("macro*.lib")))

    groups = collections.Counter()
    units = collections.Counter()
    unit_registers = collections.Counter()
    unit_register_power = collections.Counter()
    unit_q_density = collections.Counter()
    macros = []
    rows = 0
    with open(run / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: unexpected header in instances.tsv")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in instances.tsv: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(v) * 1e3 for v in fields[2:])
            rows += 1
            group = group_of(name, cell)
            unit = unit_of(name)
            if group == "macro":
                clock = activity.get(name + ".clk")
                ce = activity.get(name + ".ce_in")
                if clock is None or ce is None or cell not in energy:
                    sys.exit(f"power_breakdown: no clock activity or energy for {name}")
                clock_mw = clock[0] * energy[cell] * 1e3
                macros.append((name, cell, clock[0], ce[1], clock_mw, total - clock_mw))
                groups["macro clock pin"] += clock_mw
                groups["macro other pins and leakage"] += total - clock_mw
            else:
                groups[group] += total
            units[unit] += total
            if group == "register":
                unit_registers[unit] += 1
                unit_register_power[unit] += total
                for pin in ("QN", "Q"):
                    if name + "." + pin in activity:
                        unit_q_density[unit] += activity[name + "." + pin][0]
                        break

    core_clock = activity["core_clk"][0] / 2.0
    assumed = sum(args.ram_mw[0] if "256x64" in cell else args.ram_mw[1] for _, cell, *_ in macros)
    measured = sum(groups.values())

    print(f"Instances read: {rows}")
    print(f"Measured on the netlist: {measured:.2f} mW, assumed RAM power: {assumed:.2f} mW, "
          f"total: {measured + assumed:.2f} mW")
    print()
    print("Power by group (mW)")
    for group in ("macro clock pin", "macro other pins and leakage", "clock", "register", "combinational", "fill"):
        print(f"  {group:32s} {groups[group]:8.3f}")
    print()
    print("RAMs: clock edges per core cycle, ce duty, clock-pin and other power (mW)")
    for name, cell, clock, ce, clock_mw, other_mw in sorted(macros):
        print(f"  {name:28s} {clock / 2.0 / core_clock:6.3f} {ce:8.4f} {clock_mw:8.3f} {other_mw:8.3f}")
    print()
    print("Power by unit (mW), registers, their power (mW) and mean Q transitions per register and core cycle")
    for unit, power in sorted(units.items(), key=lambda item: -item[1]):
        count = unit_registers[unit]
        rate = unit_q_density[unit] / count / core_clock if count else 0.0
        print(f"  {unit:32s} {power:8.3f} {count:7d} {unit_register_power[unit]:8.3f} {rate:8.4f}")


if __name__ == "__main__":
    main()
