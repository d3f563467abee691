#!/bin/bash
# Usage: [SCAN_ADDED="PATTERN..."] scripts/scan_shift_sim.sh NETLIST [WORK_DIRECTORY]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
cd "$root"
work=${2:-build/scan_shift}
mkdir -p "$work"
work=$(cd "$work" && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# EXPECTED CHAIN LENGTHS
# Chain 0 holds every scan flop on clk_fe and chains 1 to 7 share the clk_core flops, at most one apart.
# The clock of a flop is found by following each clock port through buffers, inverters and clock gates.
python3 - "$netlist" "${SCAN_ADDED:-}" > "$work/lengths.txt" <<'EOF'
import fnmatch
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

loads = defaultdict(list)
cells = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {p: n.strip() for p, n in pin.findall(body)}
    cells[name] = (master, pins)
    for p, n in pins.items():
        loads[n].append((name, p))

plain = [name for name, (master, _) in cells.items() if re.match(r"sg13g2_(df|dl[hl])", master)]
if plain:
    sys.exit(f"{len(plain)} flops or latches outside the chains, first {plain[0]}")
scan = {name for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")}

def flops_on(port):
    found = set()
    nets = [port]
    visited = set()
    while nets:
        net = nets.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, p in loads[net]:
            master, pins = cells[name]
            if name in scan and p == "CLK":
                found.add(name)
            elif re.match(r"sg13g2_(buf|clkbuf|inv|clkinv|dlygate|dlyb)", master):
                nets += [pins[o] for o in ("X", "Y") if o in pins]
            elif re.match(r"sg13g2_(slgcp|lgcp)", master) and p == "CLK":
                nets.append(pins["GCLK"])
    return found

fe = flops_on("clk_fe")
core = flops_on("clk_core")
if fe & core or len(fe) + len(core) != len(scan):
    sys.exit(f"{len(scan)} scan flops, {len(fe)} on clk_fe and {len(core)} on clk_core")

# Flops that an ECO added to a finished layout are left out of the split and lengthen the chain that holds them.
added = {name for name in scan for pattern in sys.argv[2].split() if fnmatch.fnmatchcase(name.lstrip("\\"), pattern)}
if sys.argv[2].split() and not added:
    sys.exit(f"no scan flop matches {sys.argv[2]}")
driver = {}
for name, (master, pins) in cells.items():
    for p in ("Q", "X", "Y"):
        if p in pins:
            driver[pins[p]] = (name, master)

def chain_of(flop):
    net = cells[flop][1]["SCD"]
    for _ in range(100000):
        found = re.fullmatch(r"\\?scan_in\[(\d+)\]", net)
        if found:
            return int(found.group(1))
        if net not in driver:
            sys.exit(f"the scan path into {flop} ends at {net}")
        name, _ = driver[net]
        net = cells[name][1]["SCD" if name in scan else "A"]
    sys.exit(f"the scan path into {flop} does not end")

fe_base = len(fe - added)
core_base = len(core - added)
lengths = [fe_base] + [(chain + 1) * core_base // 7 - chain * core_base // 7 for chain in range(7)]
for flop in sorted(added):
    chain = chain_of(flop)
    lengths[chain] += 1
    print(f"{flop.lstrip(chr(92))} added to chain {chain}", file=sys.stderr)
for chain, length in enumerate(lengths):
    print(f"+length{chain}={length}")
print(f"{len(scan)} scan flops, {len(fe)} on clk_fe and {len(core)} on clk_core, {len(added)} added", file=sys.stderr)
EOF

# CELL MODELS
# Cell functions come from the Liberty. Yosys reads no function for the integrated clock gates, so their
# latch is modelled here, transparent while the clock is low.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"
cat > "$work/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable_latch;
  always @(CLK or GATE)
    if (!CLK)
      enable_latch <= GATE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s mardan_mud_scan_tb -o "$work/scan_shift.vvp" tb/mardan_mud_scan_tb.sv "$netlist" \
  "$work/cells.v" "$work/clock_gates.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

vvp -n "$work/scan_shift.vvp" $(cat "$work/lengths.txt") | tee "$work/scan_shift.log"
grep -qx "SCAN PASS" "$work/scan_shift.log"
