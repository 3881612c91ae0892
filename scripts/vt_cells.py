import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            lines = file.readlines()
        for index, line in enumerate(lines):
            match = MODULE.match(line)
            if not match:
                continue
            name = match.group(1)
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for following in lines[index + 1:]:
                declaration = DECLARATION.match(following)
                if not declaration:
                    break
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if sorted(directions) != sorted(ports):
                sys.exit(f"{path}: cannot read the ports of {name}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavours", default="L SL")
    arguments = parser.parse_args()

    cells = read_cells(arguments.models)
    if not cells:
        sys.exit("no RVT cell models found")

    # Each LVT or SLVT cell instantiates the RVT model of the same cell, since the kit has models of RVT alone.
    with open(arguments.out, "w") as out:
        out.write("// Written by scripts/vt_cells.py from the kit's RVT cell models.\n")
        out.write("`timescale 1ns / 1ps\n")
        for flavour in arguments.flavours.split():
            for name in sorted(cells):
                ports = cells[name]
                out.write(f"\nmodule {name}_ASAP7_75t_{flavour} ({', '.join(port for port, _ in ports)});\n")
                for port, direction in ports:
                    out.write(f"  {direction} {port};\n")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                out.write(f"  {name}_ASAP7_75t_R rvt ({connections});\nendmodule\n")
    print(f"{len(cells)} cells, flavours {arguments.flavours}")


if __name__ == "__main__":
    main()
