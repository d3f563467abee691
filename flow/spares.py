#!/usr/bin/env python3
"""Spare cell set of the block, and the reserve derived from the ECO's patch.

dont-use LIBERTY...   prints every combinational cell outside the spare set, for a synthesis restricted to it; flops,
                      latches, clock gates and tie cells stay free, so that registers map as in the base.
reserve PATCH_LOG PATCH OUT
                      writes the reserve (flow/spare_reserve.tcl) from the cone report and the patch of
                      flow/eco_cones.py on that synthesis: every type of the patch at one and a half times its count,
                      rounded up, and at least the general mix's count of one group (DAMPING_LEAST for buffers, delay
                      cells and diodes). The patch's buffers are those that its nets of more than seven loads need, one
                      for each seven loads, since the cones are written with their buffers merged. It also names the
                      DAMPING copy of each damping half, found by the A1P a priori bits that the copy reaches.
"""
import math
import re
import sys

# The spare set: two-input NAND and NOR, inverter, XOR, multiplexer, AND-OR-invert, buffers, delay cells, the design's
# scan flop with reset and antenna diodes (specification, section Spare cells).
COMBINATIONAL = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1",
                 "sg13g2_buf_2", "sg13g2_dlygate4sd3_1"]
FLOP = "sg13g2_sdfrbpq_1"
DIODE = "sg13g2_antennanp"

# The general mix of one group: one group in each trunk band along the mid-line and one beside each port group.
GENERAL_MIX = {"sg13g2_inv_1": 4, "sg13g2_nand2_1": 4, "sg13g2_nor2_1": 4, "sg13g2_xor2_1": 2, "sg13g2_mux2_1": 2,
               "sg13g2_a21oi_1": 2, "sg13g2_buf_2": 2, "sg13g2_dlygate4sd3_1": 2, FLOP: 2, DIODE: 2}

# The damping reserve's least counts: buffers for the damping net and the CONTROL readback, delay cells for hold, and
# diodes for antennas, none of which the patch itself has.
DAMPING_LEAST = {"sg13g2_buf_2": 12, "sg13g2_dlygate4sd3_1": 8, DIODE: 4}

# Each user's two a priori LLRs take bits 12 u to 12 u + 11 of the A1P register, and one DAMPING copy.
A1P = re.compile(r"^u_array\.a1p_apriori\[(\d+)\]$")
USERS = 2

# Cells that the synthesis may use besides the spare set: what it maps registers, latches, gates and constants to.
FREE = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|tie)")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            cells.setdefault(match.group(1), True)
    return sorted(cells)


def dont_use(paths):
    keep = set(COMBINATIONAL) | {FLOP, DIODE}
    names = [name for name in liberty_cells(paths) if name not in keep and not FREE.match(name)
             and not re.match(r"^sg13g2_(fill|decap|antenna)", name)]
    print(" ".join(names))


def patch_list(text, name, patch):
    block = re.search(r"^set %s \{(.*?)^\}" % name, text, re.M | re.S)
    if not block:
        raise SystemExit(f"{patch}: no {name}")
    return block.group(1)


def patch_cells(patch):
    """Each cell of the patch as its input nets and its output net."""
    text = open(patch).read()
    cells = []
    for body in re.findall(r"^\s+\{\{\S+\} \S+ \{(.*)\}\}$", patch_list(text, "eco_cells", patch), re.M):
        pins = re.findall(r"(\S+) \{(\S+)\}", body)
        outputs = [net for pin, net in pins if pin in ("X", "Y")]
        if len(outputs) != 1:
            raise SystemExit(f"{patch}: a cell with {len(outputs)} outputs: {body}")
        cells.append(([net for pin, net in pins if pin not in ("X", "Y")], outputs[0]))
    if not cells:
        raise SystemExit(f"{patch}: eco_cells is empty")
    return text, cells


def fanout_buffers(cells):
    loads = {}
    for inputs, output in cells:
        for net in inputs:
            loads[net] = loads.get(net, 0) + 1
    return sum(math.ceil(count / 7) for count in loads.values() if count > 7)


def logic_depth(cells):
    """Cells on the longest path from a leaf of the patch to a root."""
    driver = {output: inputs for inputs, output in cells}
    depth = {}

    def net_depth(net, trail):
        if net not in driver:
            return 0
        if net in trail:
            raise SystemExit(f"the patch loops at {net}")
        if net not in depth:
            depth[net] = 1 + max((net_depth(item, trail | {net}) for item in driver[net]), default=0)
        return depth[net]

    return max(net_depth(output, frozenset()) for inputs, output in cells)


def damping_halves(text, cells, patch):
    """The user whose A1P a priori bits each new flop reaches through the patch; it must reach one user's alone."""
    loads = {}
    for inputs, output in cells:
        for net in inputs:
            loads.setdefault(net, []).append(output)
    roots = {}
    for register, net in re.findall(r"^\s+\{\{(\S+)\} \{(\S+)\}\}$", patch_list(text, "eco_roots", patch), re.M):
        roots.setdefault(net, []).append(register)
    halves = {}
    for register, q_net in re.findall(r"^\s+\{\{(\S+)\} \S+ \{\S+\} \{\S+\} \{(\S+)\}\}$",
                                      patch_list(text, "eco_new_flops", patch), re.M):
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", register)
        seen, reached, front = {q_net}, set(), [q_net]
        while front:
            net = front.pop()
            for root in roots.get(net, []):
                bit = A1P.match(root)
                if bit:
                    reached.add(int(bit.group(1)))
            for output in loads.get(net, []):
                if output not in seen:
                    seen.add(output)
                    front.append(output)
        users = sorted(set(bit // 12 for bit in reached))
        if len(users) != 1:
            raise SystemExit(f"{patch}: new flop {name} reaches the A1P a priori bits of users {users}, not of one user")
        if len(reached) != 12:
            raise SystemExit(f"{patch}: new flop {name} reaches {len(reached)} of user {users[0]}'s 12 A1P bits")
        if users[0] in halves:
            raise SystemExit(f"{patch}: new flops {halves[users[0]]} and {name} both scale user {users[0]}'s a priori")
        halves[users[0]] = name
    if sorted(halves) != list(range(USERS)):
        raise SystemExit(f"{patch}: DAMPING copies for users {sorted(halves)}, expected one for each of {USERS} users")
    return halves


def reserve(log, patch_file, out):
    text = open(log).read()
    match = re.search(r"^cone cells: .*\n\s+(.*)$", text, re.M)
    if not match:
        raise SystemExit(f"{log}: no cone cell line")
    patch = {}
    for count, master in re.findall(r"(\d+) (sg13g2_\w+)", match.group(1)):
        patch[master] = int(count)
    outside = sorted(set(patch) - set(COMBINATIONAL))
    if outside:
        raise SystemExit(f"{log}: patch cells outside the spare set: {' '.join(outside)}")
    patch_text, cells = patch_cells(patch_file)
    patch["sg13g2_buf_2"] = patch.get("sg13g2_buf_2", 0) + fanout_buffers(cells)
    depth = logic_depth(cells)
    flops = len(re.findall(r"^\s+new .*\(sg13g2_df", text, re.M))
    halves = damping_halves(patch_text, cells, patch_file)
    if flops != len(halves):
        raise SystemExit(f"{log}: {flops} new flops, but {len(halves)} DAMPING copies in the patch")
    counts = {}
    for master in COMBINATIONAL + [FLOP, DIODE]:
        need = patch.get(master, 0) if master != FLOP else flops
        counts[master] = max(math.ceil(1.5 * need), GENERAL_MIX[master], DAMPING_LEAST.get(master, 0))
    with open(out, "w") as handle:
        handle.write(f"# Generated by flow/spares.py from the cone report of the ECO's synthesis restricted to the spare "
                     f"set. Do not edit.\n")
        handle.write("# Patch cells by type, buffers for its nets of more than seven loads included: " +
                     ", ".join(f"{patch.get(m, 0)} {m}" for m in COMBINATIONAL) + f", {flops} new flops\n")
        handle.write(f"# Patch logic depth, buffers merged: {depth} cells\n")
        handle.write("set ::spare_damping_flops {\n")
        for user in sorted(halves):
            handle.write(f"    {user} {halves[user]}\n")
        handle.write("}\n")
        handle.write("set ::spare_damping_reserve {\n")
        for master in COMBINATIONAL + [FLOP, DIODE]:
            handle.write(f"    {master} {counts[master]}\n")
        handle.write("}\n")
        handle.write("set ::spare_general_mix {\n")
        for master in COMBINATIONAL + [FLOP, DIODE]:
            handle.write(f"    {master} {GENERAL_MIX[master]}\n")
        handle.write("}\n")
    print(f"wrote {out}: " + ", ".join(f"{counts[m]} {m}" for m in counts))
    print(f"patch logic depth {depth} cells; DAMPING copies: " +
          ", ".join(f"user {user} {halves[user]}" for user in sorted(halves)))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "dont-use":
        dont_use(sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "reserve":
        reserve(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        raise SystemExit(__doc__)
