#!/usr/bin/env python3
"""The spare cells' share of sign-off's workload power.

Usage: scripts/spare_power.py INSTANCES_TSV LIBERTY [--period NS] [--voltage V]

INSTANCES_TSV is sign-off's per-instance power (power/instances.tsv in its output folder). The spares are the cells
named spare_* and the DAMPING spares u_control_status.damping*. Their share is their own power (internal, switching of
their outputs, leakage) plus the clock pins of the spare flops, whose charge the leaf buffers pay: pin capacitance
from the Liberty, times the supply squared, times the clock frequency, since a clock pin charges once a cycle.
A missing file, column or cell stops the script.
"""
import argparse
import csv
import re
import sys


def clock_pin_capacitance(liberty, cell, pin="CLK"):
    text = open(liberty).read()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        raise SystemExit(f"{liberty}: no cell {cell}")
    body = text[start.end():]
    found = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{(.*?)\}" % pin, body, re.S)
    if not found:
        raise SystemExit(f"{liberty}: {cell} has no pin {pin}")
    capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", found.group(1))
    if not capacitance:
        raise SystemExit(f"{liberty}: {cell}/{pin} has no capacitance")
    return float(capacitance.group(1)) * 1e-12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("liberty")
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(arguments.instances), delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        raise SystemExit(f"{arguments.instances}: expected the columns {' '.join(sorted(needed))}")
    total = sum(float(row["total_w"]) for row in rows)
    spares = [row for row in rows if row["instance"].startswith("spare_") or row["instance"].startswith("u_control_status.damping")]
    if not spares:
        raise SystemExit(f"{arguments.instances}: no spare cell")
    sums = {key: sum(float(row[key]) for row in spares) for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
    flops = [row for row in spares if row["cell"] == arguments.flop]
    pin = clock_pin_capacitance(arguments.liberty, arguments.flop)
    clock = len(flops) * pin * arguments.voltage ** 2 / (arguments.period * 1e-9)
    share = sums["total_w"] + clock
    print(f"spare cells {len(spares)}, of which {len(flops)} flops ({arguments.flop})")
    print(f"spares' own power {sums['total_w'] * 1e3:.4f} mW: internal {sums['internal_w'] * 1e3:.4f}, switching "
          f"{sums['switching_w'] * 1e3:.4f}, leakage {sums['leakage_w'] * 1e6:.3f} uW")
    print(f"spare flops' clock pins {clock * 1e3:.4f} mW ({len(flops)} x {pin * 1e15:.2f} fF x "
          f"{arguments.voltage:.2f} V squared at {1e3 / arguments.period:.1f} MHz)")
    print(f"spares' share {share * 1e3:.4f} mW of {total * 1e3:.3f} mW ({100 * share / total:.2f}%)")


if __name__ == "__main__":
    sys.exit(main())
