#!/usr/bin/env python3
"""Nets whose wires differ between two DEF files of one design, counted by layer.

Usage: scripts/wire_changes.py START.def FINAL.def [--list N]

Each net's routing (NETS and SPECIALNETS) is read as a set of segments and vias per layer, with the coordinates that
DEF carries over from the previous point filled in. A net counts on a layer when its set on that layer differs, and a
via counts on the cut layer between its two metals (by the via's own layers, from the VIAS section or the LEF name's
pattern of the kit). A net only in one file counts as changed on every layer that it has. A file without a NETS
section stops the script.
"""
import argparse
import re
import sys
from collections import defaultdict

VIA_CUT = {"Via1": "Via1", "Via2": "Via2", "Via3": "Via3", "Via4": "Via4", "TopVia1": "TopVia1", "TopVia2": "TopVia2",
           "Cont": "Cont"}


def via_layer(name, via_layers):
    if name in via_layers:
        return via_layers[name]
    for prefix in sorted(VIA_CUT, key=len, reverse=True):
        if name.startswith(prefix):
            return VIA_CUT[prefix]
    return "via:" + name


def read_def(path):
    text = open(path).read()
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", vias.group(1), re.M | re.S):
            cuts = [layer for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body) if "Via" in layer]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                via_layers[name] = layers.group(2)
            elif cuts:
                via_layers[name] = cuts[0]
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
        if not found:
            if section == "NETS":
                raise SystemExit(f"{path}: no NETS section")
            continue
        for statement in found.group(1).split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            shapes = defaultdict(set)
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        coords = []
                        index += 1
                        while tokens[index] != ")":
                            coords.append(tokens[index])
                            index += 1
                        previous = points[-1] if points else (None, None)
                        x = previous[0] if coords[0] == "*" else coords[0]
                        y = previous[1] if len(coords) < 2 or coords[1] == "*" else coords[1]
                        points.append((x, y))
                    elif token in ("RECT", "VIRTUAL") and index + 1 < len(tokens) and tokens[index + 1] == "(":
                        end = tokens.index(")", index + 1)
                        shapes[layer].add((token.lower(), points[-1] if points else None, tuple(tokens[index + 2:end])))
                        index = end
                    elif token.startswith("+") or token in ("SHAPE", "STYLE", "MASK"):
                        index += 1
                    elif re.fullmatch(r"-?\d+", token):
                        pass
                    elif points:
                        shapes[via_layer(token, via_layers)].add(("via", token, points[-1]))
                    index += 1
                for a, b in zip(points, points[1:]):
                    shapes[layer].add(("wire", min(a, b), max(a, b)))
                if len(points) == 1:
                    shapes[layer].add(("point", points[0]))
            key = (section, name)
            for layer, items in shapes.items():
                nets.setdefault(key, defaultdict(set))[layer] |= items
            nets.setdefault(key, defaultdict(set))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", type=int, default=0, help="list up to N changed nets of each layer")
    arguments = parser.parse_args()
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    changed = defaultdict(list)
    any_changed = set()
    for key in sorted(set(start) | set(final)):
        a = start.get(key, {})
        b = final.get(key, {})
        for layer in sorted(set(a) | set(b)):
            if a.get(layer, set()) != b.get(layer, set()):
                changed[layer].append(key)
                any_changed.add(key)
    print(f"nets with changed wires: {len(any_changed)} of {len(set(start) | set(final))}")
    for layer in sorted(changed):
        special = sum(1 for section, name in changed[layer] if section == "SPECIALNETS")
        print(f"  {layer}: {len(changed[layer])} nets" + (f" ({special} special)" if special else ""))
        for section, name in changed[layer][:arguments.list]:
            print(f"    {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
