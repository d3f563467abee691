#!/usr/bin/env python3
import sys
from pathlib import Path

FIELDS = ("neighbour", "edge", "order", "pins", "pitch")


def read_order(path):
    fields = {}
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in FIELDS:
            fields[words[0]] = " ".join(words[1:])
        elif len(words) == 6 and words[0].isdigit():
            pins.append(tuple(words[1:]))
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line}")
    missing = [field for field in FIELDS if field not in fields]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if not pins or int(fields["pins"]) != len(pins):
        raise ValueError(f"{path}: {len(pins)} pin rows against pins {fields['pins']}")
    return fields, pins


def compare(name, base, other):
    faults = []
    base_fields, base_pins = base
    other_fields, other_pins = other
    for field in FIELDS:
        if base_fields[field] != other_fields[field]:
            faults.append(f"{name}: {field} is {other_fields[field]}, committed {base_fields[field]}")
    for index, (old, new) in enumerate(zip(base_pins, other_pins), 1):
        if old != new:
            faults.append(f"{name}: pin {index} is {' '.join(new)}, committed {' '.join(old)}")
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_order.py COMMITTED_DIR WRITTEN_DIR")
        return 2
    committed = Path(sys.argv[1])
    written = Path(sys.argv[2])
    names = sorted(path.name for path in committed.glob("*.txt"))
    faults = []
    if not names:
        faults.append(f"no pin order in {committed}")
    extra = sorted(set(path.name for path in written.glob("*.txt")) - set(names))
    faults += [f"{name} is written but not committed" for name in extra]

    for name in names:
        if not (written / name).is_file():
            faults.append(f"{name} was not written in {written}")
            continue
        try:
            faults += compare(name, read_order(committed / name), read_order(written / name))
        except ValueError as error:
            faults.append(str(error))
        else:
            print(f"{name}: compared")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"CHECK PIN ORDER FAILED: {len(faults)}")
        return 1
    print(f"CHECK PIN ORDER PASSED: {len(names)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
