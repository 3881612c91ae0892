#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 12
LENGTH_SPREAD = 0.05

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    return cells


# CELL KINDS
def is_scan_flop(master):
    return master.startswith("SDFH")


def passes_through(master, name):
    """Input and output pins of a cell that a chain may cross, and whether it inverts."""
    if name.startswith("scan_out_gate_") and master.startswith("AND2"):
        return "A", "Y", False
    if master.startswith("BUF") or master.startswith("HB"):
        return "A", "Y", False
    if master.startswith("INV"):
        return "A", "Y", True
    if master.startswith("DLL") or master.startswith("DHL"):
        return "D", "Q", False
    return None


def sinks_of(cells):
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    return sinks


def trace(cells, sinks, chain):
    """Flops, inversions and end of the chain that starts at scan_in[chain]."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        # Breadth first through buffers, inverters and lockup latches to the next SI pin or scan output.
        found = []
        frontier = [(net, 0)]
        visited = {net}
        while frontier:
            current, parity = frontier.pop(0)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for name, pin in sinks.get(current, []):
                master = cells[name][0]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, parity))
                    continue
                through = passes_through(master, name)
                if through and pin == through[0]:
                    output = cells[name][1].get(through[1])
                    if output and output not in visited:
                        visited.add(output)
                        frontier.append((output, parity ^ through[2]))
        if len(found) != 1:
            ends = ", ".join(item[1] for item in found) or "nothing"
            return flops, inversions, None, f"after {len(flops)} flops the chain reaches {ends}"
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, name, None
        if name in seen:
            return flops, inversions, None, f"the chain returns to {name}"
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if not net:
            return flops, inversions, None, f"{name} has no QN net"


# FAULTS FOR THE CHECK'S OWN TEST
def plant_fault(path, fault, cells, chains, output):
    text = open(path).read()
    if fault == "swap":
        first = chains[0][0][len(chains[0][0]) // 2]
        second = chains[1][0][len(chains[1][0]) // 2]
        nets = [cells[first][1]["SI"], cells[second][1]["SI"]]
        for name, net in zip((first, second), reversed(nets)):
            text = replace_pin(text, name, "SI", net)
        print(f"fault: SI of {first} and {second} swapped")
    elif fault == "cut":
        flop = chains[5][0][len(chains[5][0]) // 3]
        text = replace_pin(text, flop, "SE", "1'b0")
        print(f"fault: SE of {flop} cut from scan_en and tied low")
    elif fault == "bypass":
        # The chain skips a flop, which then shifts into itself and lies on no chain.
        flops = chains[8][0]
        flop, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
        text = replace_pin(text, following, "SI", cells[flop][1]["SI"])
        text = replace_pin(text, flop, "SI", cells[flop][1]["QN"])
        print(f"fault: {flop} taken out of chain 8")
    open(output, "w").write(text)


def replace_pin(text, instance, pin, net):
    start = text.index(" " + instance + " ")
    end = text.index(";", start)
    # An escaped name ends at a space.
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    statement = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda match: connection, text[start:end])
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--fault", choices=["swap", "cut", "bypass"], help="write a faulty copy of the netlist")
    parser.add_argument("--faulty-netlist", help="where the faulty copy goes")
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a fix has connected")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    other_flops = sorted(name for name, (master, _) in cells.items() if master.startswith("DFF"))
    print(f"netlist: {len(cells)} cells, {len(scan_flops)} scan flops, {len(other_flops)} flops without scan")

    sinks = sinks_of(cells)
    failures = []
    chains = []
    for chain in range(CHAIN_COUNT):
        flops, inversions, end, problem = trace(cells, sinks, chain)
        chains.append((flops, inversions % 2))
        if problem:
            failures.append(f"chain {chain}: {problem}")
        elif end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: scan_in[{chain}] reaches {end}")
        print(f"chain {chain:2d}: {len(flops):5d} flops, {'inverting' if inversions % 2 else 'not inverting'}, ends at {end}")

    # EVERY SCAN FLOP ONCE
    placed = [flop for flops, _ in chains for flop in flops]
    if len(placed) != len(set(placed)):
        failures.append(f"{len(placed) - len(set(placed))} flops lie on two chains")
    # Free spare flops stay outside the chains. A used one must be on a chain like any other flop.
    spares = {flop for flop in scan_flops - set(placed) if flop.startswith("spare_") and flop not in args.used}
    print(f"spares: {len(spares)} free spare flops outside the chains, {len(args.used)} spares used")
    missing = scan_flops - set(placed) - spares
    if missing:
        failures.append(f"{len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")

    # LENGTH BALANCE
    lengths = [len(flops) for flops, _ in chains]
    if min(lengths) < (1 - LENGTH_SPREAD) * max(lengths):
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {LENGTH_SPREAD:.0%}")
    else:
        print(f"lengths: {min(lengths)} to {max(lengths)} flops, within {LENGTH_SPREAD:.0%}")

    with open(args.chains, "w") as table:
        for chain, (flops, invert) in enumerate(chains):
            table.write(f"{chain} {len(flops)} {invert}\n")

    if args.fault:
        plant_fault(args.netlist, args.fault, cells, chains, args.faulty_netlist)
        return 0

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
