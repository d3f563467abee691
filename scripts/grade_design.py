#!/usr/bin/env python3
"""Write a speed grade's design file from the 120 MHz one, with clk_core at the grade's period."""
import argparse
import json
import re
import sys


def grade_period(grades_file, grade):
    text = open(grades_file).read()
    match = re.search(r"^\s*%s\s*\{([^}]*)\}" % re.escape(grade), text, re.M)
    if not match:
        sys.exit("%s has no grade %s" % (grades_file, grade))
    fields = match.group(1).split()
    values = dict(zip(fields[0::2], fields[1::2]))
    return float(values["core_period"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--grades", default="constraints/grade.tcl")
    parser.add_argument("--check", action="store_true", help="fail if the target differs from what would be written")
    args = parser.parse_args()

    design = json.load(open(args.source))
    period = grade_period(args.grades, args.grade)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit("%s has no single clk_core clock" % args.source)
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            current = open(args.target).read()
        except OSError as error:
            sys.exit("cannot read %s: %s" % (args.target, error))
        if current != text:
            sys.exit("%s is not what %s gives at grade %s (make grade-designs)" % (args.target, args.source, args.grade))
        print("%s matches %s at grade %s" % (args.target, args.source, args.grade))
        return
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
