#!/usr/bin/env python3
"""List what a metal-only fix changed between two final DEFs: spares used, nets rerouted, layers changed."""

import argparse
import collections
import re
import sys


def statements(text):
    """Yield the statements of a DEF section, each as a list of tokens."""
    tokens = []
    for token in text.split():
        tokens.append(token)
        if token == ";":
            yield tokens
            tokens = []
    if tokens:
        raise ValueError("unterminated statement: " + " ".join(tokens[:8]))


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def read_lef_vias(path):
    """Via name to the layers that it draws on, from the technology LEF."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
            name = None
        elif words[0] == "LAYER" and name is not None:
            vias[name].append(words[1].rstrip(";"))
    return vias


def read_def(path, lef_vias):
    text = open(path).read()

    vias = dict(lef_vias)
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for tokens in statements(section(text, "VIAS")):
            layers = []
            if "+" in tokens and "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                layers = tokens[index + 1:index + 4]
            else:
                layers = [tokens[index + 1] for index, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
            vias[tokens[1]] = layers

    components = {}
    for tokens in statements(section(text, "COMPONENTS")):
        if tokens[0] != "-":
            raise ValueError("unparsed component: " + " ".join(tokens[:6]))
        components[tokens[1]] = tokens[2]

    nets = {}
    for tokens in statements(section(text, "NETS")):
        if tokens[0] != "-":
            raise ValueError("unparsed net: " + " ".join(tokens[:6]))
        name = tokens[1]
        pins = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.add((tokens[index + 1], tokens[index + 2]))
            index += 4
        shapes = collections.Counter()
        segment = []
        wired = False
        for token in tokens[index:]:
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                if segment:
                    shapes[tuple(segment)] += 1
                segment = []
                wired = True
            elif token in ("+", ";") and wired:
                if segment:
                    shapes[tuple(segment)] += 1
                segment = []
                wired = token != "+" and False
            elif wired:
                segment.append(token)
        nets[name] = (pins, shapes)
    return components, nets, vias


# Words that may stand in a routing segment besides points, numbers and via names
ROUTING_WORDS = {"TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "RECT", "VIRTUAL", "STRIPE", "FOLLOWPIN",
                 "IOWIRE", "COREWIRE", "BLOCKWIRE", "FILLWIRE", "DRCFILL", "BLOCKAGEWIRE", "PADRING", "RING"}


def segment_layers(segment, vias):
    """Layers that one routing segment draws on: its wire's layer, and every layer of each via in it."""
    layers = set()
    points = sum(1 for token in segment if token == "(")
    if points >= 2 or "RECT" in segment:
        layers.add(segment[0])
    for token in segment[1:]:
        if token in vias:
            layers.update(vias[token])
    if points < 2 and not any(token in vias for token in segment[1:]) and "RECT" not in segment:
        layers.add(segment[0])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("fixed")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--used", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_vias = read_lef_vias(args.lef)
    try:
        base_components, base_nets, base_vias = read_def(args.base, lef_vias)
        fixed_components, fixed_nets, fixed_vias = read_def(args.fixed, lef_vias)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    vias = dict(base_vias)
    vias.update(fixed_vias)

    lines = []
    failures = []

    # SPARES USED
    pins_of = collections.defaultdict(list)
    for name, (pins, shapes) in fixed_nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, name))
    lines.append("spares used")
    for spare in args.used:
        if spare not in fixed_components:
            failures.append("%s is not in the fixed layout" % spare)
            continue
        connections = " ".join("%s=%s" % item for item in sorted(pins_of[spare]))
        lines.append("  %-26s %-22s %s" % (spare, fixed_components[spare], connections))

    # TIES FREED
    lines.append("tie outputs freed")
    for name, (pins, shapes) in sorted(base_nets.items()):
        if not name.startswith("spare_") or name not in fixed_nets:
            continue
        before = len(pins) - 1
        after = len(fixed_nets[name][0]) - 1
        if after != before:
            lines.append("  %-26s fanout %d -> %d" % (name, before, after))

    # NETS REROUTED
    rerouted = []
    layers = collections.Counter()
    unknown = set()
    for name in sorted(set(base_nets) | set(fixed_nets)):
        before = base_nets.get(name, (set(), collections.Counter()))
        after = fixed_nets.get(name, (set(), collections.Counter()))
        if before[1] == after[1] and before[0] == after[0]:
            continue
        changed = set()
        for segment in (before[1] - after[1]) + (after[1] - before[1]):
            for token in segment[1:]:
                if token not in vias and token not in ROUTING_WORDS and not re.match(r"^[-\d*()]", token):
                    unknown.add(token)
            changed |= segment_layers(segment, vias)
        for layer in changed:
            layers[layer] += 1
        pins = "pins changed" if before[0] != after[0] else "pins kept"
        rerouted.append("  %-36s %-12s %s" % (name, pins, " ".join(sorted(changed)) or "-"))
    lines.append("nets rerouted: %d" % len(rerouted))
    lines.extend(rerouted)
    lines.append("layers changed (nets): " + ", ".join("%s (%d)" % item for item in sorted(layers.items())))
    if unknown:
        failures.append("routing tokens not understood: " + " ".join(sorted(unknown)[:10]))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
