#!/usr/bin/env python3
"""Layers on which two GDS files of one top cell differ: the masks that a revision changes.

Usage: $PYTHON_EXE scripts/mask_changes.py START.gds FINAL.gds [--top NAME] [--layers FILE]

Each GDS layer and datatype of either file is flattened from the top cell and the two are XORed. The output names every layer with its count of differing polygons and their area, and ends
with the layers that differ. --layers names layers by number (a layer map of 'name [purpose] number datatype' lines)
for the output. A missing file or top cell stops the script.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--top", default="mardan_mud")
    parser.add_argument("--layers", help="lines of 'name [purpose] number datatype'")
    arguments = parser.parse_args()

    names = {}
    if arguments.layers:
        for line in open(arguments.layers):
            parts = line.split()
            if len(parts) >= 3 and not parts[0].startswith("#") and parts[-2].isdigit() and parts[-1].isdigit():
                names.setdefault((int(parts[-2]), int(parts[-1])), parts[0])

    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            raise SystemExit(f"{path}: no top cell {arguments.top}")
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            top = layout.cell(arguments.top)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        label = names.get(key, "")
        print(f"{key[0]:>4}/{key[1]:<3} {label:<12} {count:>8} polygons differ, {area:12.3f} um2")
        if count:
            changed.append(f"{label or key[0]}/{key[1]}")
    print("layers that differ: " + (" ".join(changed) if changed else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
