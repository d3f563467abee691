#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "flow", "sram_leads.tcl")

# The port of each macro type that is read on clk_core (rtl/mud_sram_sample.sv, mud_sram_llr.sv, mud_sram_estimate.sv).
# The sample buffers' port A is written on clk_fe and the LLR buffers' port A on clk_core, and neither is read.
READ_PORTS = [
    ("RM_IHPSG13_2P_512x32_c2_bm_bist", "B"),
    ("RM_IHPSG13_2P_512x16_c2_bm_bist", "B"),
    ("RM_IHPSG13_1P_64x64_c2_bm_bist", "A"),
]
READ_REGISTER = "sg13g2_sdfrbpq_1"

# The clock-tree check and sign-off hold every clock pin to 0.15 ns at the slow corner, so the tables are read there.
TREE_SLEW = 0.150
# The derate acts on each clock branch below the point that the macro and its read register share. A branch is taken
# as the whole latency allowed for the mean clk_core arrival (specification, section Clock tree).
BRANCH_LATENCY = 2.4
# The read registers stand at the DOUT pins, and the longest DOUT net of the routed release 1.3 base ran 71 um.
DOUT_WIRE_UM = 80.0


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.args)]

    def one(self, kind, name=None, where=""):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LibertyError(f"{where}: expected one {kind}({name or ''}), found {len(found)}")
        return found[0]


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token[0] == "\\":
            continue
        found.append(token[1:-1] if token[0] == '"' else token)
    return found


def parse_group(items, index, path):
    # Starts at a group's name; returns the group and the index after its closing brace.
    kind = items[index]
    if items[index + 1] != "(":
        raise LibertyError(f"{path}: {kind} is not a group")
    args, index = parse_args(items, index + 2, path)
    if items[index] != "{":
        raise LibertyError(f"{path}: {kind}({','.join(args)}) has no body")
    group = Group(kind, args)
    index += 1
    while True:
        if index >= len(items):
            raise LibertyError(f"{path}: {kind}({','.join(args)}) is not closed")
        name = items[index]
        if name == "}":
            return group, index + 1
        if name == ";":
            index += 1
        elif items[index + 1] == ":":
            # The SRAM views leave out the semicolon after some attributes, so a value is one token.
            if index + 2 >= len(items) or items[index + 2] in (";", "{", "}", "(", ")", ":"):
                raise LibertyError(f"{path}: attribute {name} in {kind}({','.join(args)}) has no value")
            group.attributes[name] = items[index + 2]
            index += 3
        elif items[index + 1] == "(":
            values, after = parse_args(items, index + 2, path)
            if after < len(items) and items[after] == "{":
                child, index = parse_group(items, index, path)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(values)
                index = after
        else:
            raise LibertyError(f"{path}: unexpected {name!r} in {kind}({','.join(args)})")


def parse_args(items, index, path):
    args = [""]
    while index < len(items) and items[index] != ")":
        if items[index] == ",":
            args.append("")
        else:
            args[-1] += items[index]
        index += 1
    if index >= len(items):
        raise LibertyError(f"{path}: unclosed argument list")
    return [arg for arg in args if arg != ""], index + 1


def read_cell(path, cell):
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: no such Liberty file")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise LibertyError(f"{path}: no cell {cell}")
    items = tokens(text[match.start():], path)
    group, _ = parse_group(items, 0, path)
    return group


# TABLES
def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: values that are not numbers")


def table(group, where):
    index_1 = numbers(group.complex.get("index_1", [[]])[0], where)
    index_2 = numbers(group.complex.get("index_2", [[]])[0], where)
    values = numbers(group.complex.get("values", [[]])[0], where)
    if len(index_1) < 2:
        raise LibertyError(f"{where}: no index_1")
    if not index_2:
        if len(values) != len(index_1):
            raise LibertyError(f"{where}: {len(values)} values for {len(index_1)} indices")
        return index_1, [1.0, 2.0], [[value, value] for value in values]
    if len(index_2) < 2 or len(values) != len(index_1) * len(index_2):
        raise LibertyError(f"{where}: {len(values)} values for {len(index_1)} x {len(index_2)} indices")
    rows = [values[k * len(index_2):(k + 1) * len(index_2)] for k in range(len(index_1))]
    return index_1, index_2, rows


def lookup(tab, first, second=1.0):
    # Bilinear, extrapolated from the outer two points beyond the table's ends, as static timing reads it.
    index_1, index_2, rows = tab

    def bracket(axis, value):
        for k in range(len(axis) - 2):
            if value < axis[k + 1]:
                return k
        return len(axis) - 2

    i = bracket(index_1, first)
    j = bracket(index_2, second)
    x = (first - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (second - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j] + (1 - x) * y * rows[i][j + 1]
            + x * y * rows[i + 1][j + 1])


def arc(pin, related, timing_type, where):
    found = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") == related
             and timing.attributes.get("timing_type") == timing_type and "when" not in timing.attributes]
    if len(found) != 1:
        raise LibertyError(f"{where}: expected one {timing_type} arc from {related}, found {len(found)}")
    return found[0]


def two_tables(timing, names, where):
    tables = []
    for name in names:
        found = timing.find(name)
        if len(found) != 1:
            raise LibertyError(f"{where}: no {name} table")
        tables.append(table(found[0], f"{where} {name}"))
    return tables


# MACRO AND REGISTER VIEWS
def sram_read(path, master, port):
    cell = read_cell(path, master)
    where = f"{path} {master} {port}_DOUT"
    bus = cell.one("bus", f"{port}_DOUT", where)
    timing = arc(bus, f"{port}_CLK", "rising_edge", where)
    delay = two_tables(timing, ("cell_rise", "cell_fall"), where)
    transition = two_tables(timing, ("rise_transition", "fall_transition"), where)
    return delay, transition


def register_data_pin(path):
    cell = read_cell(path, READ_REGISTER)
    where = f"{path} {READ_REGISTER} D"
    pin = cell.one("pin", "D", where)
    try:
        names = ("capacitance", "rise_capacitance", "fall_capacitance")
        capacitance = max(float(pin.attributes[name]) for name in names if name in pin.attributes)
    except ValueError:
        raise LibertyError(f"{where}: no capacitance")
    setup = two_tables(arc(pin, "CLK", "setup_rising", where), ("rise_constraint", "fall_constraint"), where)
    hold = two_tables(arc(pin, "CLK", "hold_rising", where), ("rise_constraint", "fall_constraint"), where)
    return capacitance, setup, hold


def constraint(tables, data_slew, clock_slews):
    # index_1 is the data pin's transition and index_2 the clock's in the kit's constraint template.
    return max(lookup(tab, data_slew, clock) for tab in tables for clock in clock_slews)


# PROJECT SETTINGS
def fastest_grade():
    path = os.path.join(ROOT, "constraints", "grade.tcl")
    with open(path) as handle:
        text = handle.read()
    grades = re.findall(r"^\s*(\d+)\s*\{\s*core_period\s+([0-9.]+)\s+core_setup_uncertainty\s+([0-9.]+)", text, re.M)
    if not grades:
        raise LibertyError(f"{path}: no speed grades")
    name, period, uncertainty = min(grades, key=lambda grade: float(grade[1]))
    return name, float(period), float(uncertainty)


def core_clock_settings():
    path = os.path.join(ROOT, "constraints", "func", "clocks.sdc")
    with open(path) as handle:
        text = handle.read()
    derates = {}
    for edge, kind, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$",
                                        text, re.M):
        derates[(edge, kind)] = float(value)
    if len(derates) != 4:
        raise LibertyError(f"{path}: expected early and late derates on cells and nets")
    hold = re.search(r"^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks clk_core\]", text, re.M)
    if not hold:
        raise LibertyError(f"{path}: no hold uncertainty on clk_core")
    return derates, float(hold.group(1))


def signal_wire():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "setRC.tcl")
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: no such file")
    with open(path) as handle:
        match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", handle.read())
    if not match:
        raise LibertyError(f"{path}: no signal wire estimate")
    return float(match.group(1)) * 1000.0, float(match.group(2))  # ohm/um, pF/um


# DERIVATION
def derive():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise LibertyError("PDK_ROOT is not set")
    sram_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    grade, period, setup_uncertainty = fastest_grade()
    derates, hold_uncertainty = core_clock_settings()
    late = max(derates[("late", "cell_delay")], derates[("late", "net_delay")])
    early = min(derates[("early", "cell_delay")], derates[("early", "net_delay")])
    ohm_per_um, pf_per_um = signal_wire()

    slow_pin, slow_setup, _ = register_data_pin(os.path.join(cell_dir, "sg13g2_stdcell_slow_1p08V_125C.lib"))
    fast_pin, _, fast_hold = register_data_pin(os.path.join(cell_dir, "sg13g2_stdcell_fast_1p32V_m40C.lib"))
    rows = []
    for master, port in READ_PORTS:
        delay, transition = sram_read(os.path.join(sram_dir, f"{master}_slow_1p08V_125C.lib"), master, port)
        load = slow_pin + DOUT_WIRE_UM * pf_per_um
        read = max(lookup(tab, TREE_SLEW, load) for tab in delay)
        data_slew = max(lookup(tab, load) for tab in transition)
        wire = ohm_per_um * DOUT_WIRE_UM * (pf_per_um * DOUT_WIRE_UM / 2 + slow_pin) / 1000.0
        setup = constraint(slow_setup, data_slew, (slow_setup[0][1][0], TREE_SLEW))
        # A lead is read as the flow and the clock-tree check read it: the difference of two late arrivals at the
        # slow corner, so the late derate is in it. Setup at the read register then needs this much.
        need = late * read + late * wire + setup + setup_uncertainty - period + (late - early) * BRANCH_LATENCY
        least = max(0.0, math.ceil(round(need * 100, 6)) / 100)

        # Hold at the read register at the fast corner, on the shortest DOUT net and the fastest clock edge in the
        # table. A lead at the fast corner is shorter than the same tree's lead at the slow one.
        delay, transition = sram_read(os.path.join(sram_dir, f"{master}_fast_1p32V_m55C.lib"), master, port)
        fastest = min(lookup(tab, tab[0][0], fast_pin) for tab in delay)
        fast_slew = min(lookup(tab, fast_pin) for tab in transition)
        hold = constraint(fast_hold, fast_slew, (fast_hold[0][1][0], TREE_SLEW))
        ceiling = late * (early * fastest - hold - hold_uncertainty - (late - early) * BRANCH_LATENCY) / early
        ceiling = math.floor(round(ceiling * 100, 6)) / 100
        if ceiling <= least:
            raise LibertyError(f"{master} {port}: least lead {least:.2f} ns is not below its ceiling {ceiling:.2f} ns")
        rows.append(dict(master=master, port=port, read=read, derated=late * read, setup=setup, wire=late * wire,
                         need=need, least=least, fastest=fastest, hold=hold, ceiling=ceiling))
    settings = dict(grade=grade, period=period, uncertainty=setup_uncertainty, late=late, early=early,
                    load=slow_pin + DOUT_WIRE_UM * pf_per_um)
    return settings, rows


def tcl_text(settings, rows):
    lines = [
        "# Generated by scripts/sram_leads.py from the SRAM and cell Liberty views: python3 scripts/sram_leads.py "
        "(--check compares).",
        f"# {settings['grade']} MHz grade, {TREE_SLEW:.3f} ns clock slew, {BRANCH_LATENCY:.1f} ns clock branches, "
        f"{DOUT_WIRE_UM:.0f} um of DOUT wire.",
        "",
        "# Least lead of each read port's clock pin over its earliest read register, in ns",
        "set ::sram_least_lead [dict create]",
    ]
    for row in rows:
        lines.append(f"dict set ::sram_least_lead {row['master']} {row['port']} {row['least']:.2f}")
    lines += ["", "# Greatest lead before the read registers' hold fails at the fast corner, in ns",
              "set ::sram_lead_ceiling [dict create]"]
    for row in rows:
        lines.append(f"dict set ::sram_lead_ceiling {row['master']} {row['port']} {row['ceiling']:.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write flow/sram_leads.tcl from the Liberty views.")
    parser.add_argument("--check", action="store_true", help="fail if flow/sram_leads.tcl differs")
    options = parser.parse_args()
    try:
        settings, rows = derive()
    except (LibertyError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"sram_leads: {error}", file=sys.stderr)
        return 1

    print(f"{settings['grade']} MHz: period {settings['period']:.3f} ns, setup uncertainty {settings['uncertainty']:.3f} "
          f"ns, derates {settings['early']:.2f}/{settings['late']:.2f}, DOUT load {settings['load'] * 1000:.1f} fF")
    print(f"{'macro':32s} port  read  derated  setup  wire  need   least  fast read  hold    ceiling")
    for row in rows:
        print(f"{row['master']:32s} {row['port']:4s} {row['read']:5.3f} {row['derated']:7.3f} {row['setup']:6.3f} "
              f"{row['wire']:5.3f} {row['need']:6.3f} {row['least']:5.2f}  {row['fastest']:9.3f} {row['hold']:7.3f} "
              f"{row['ceiling']:7.2f}")

    text = tcl_text(settings, rows)
    if options.check:
        try:
            with open(OUTPUT) as handle:
                current = handle.read()
        except OSError as error:
            print(f"sram_leads: {error}", file=sys.stderr)
            return 1
        if current != text:
            print(f"sram_leads: {os.path.relpath(OUTPUT, ROOT)} differs from what the Liberty views give; "
                  "run python3 scripts/sram_leads.py", file=sys.stderr)
            return 1
        print(f"{os.path.relpath(OUTPUT, ROOT)} is up to date")
        return 0
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(OUTPUT, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
