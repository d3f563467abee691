#!/bin/bash
# Usage: scripts/four_state_sim.sh [DESIGN_FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${1:-design.json}
revision=$(dirname "$design")
[ "$revision" = "." ] && revision=base
work=build/tb/four_state/$revision
mkdir -p "$work"

# RTL files in the design file's order
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -s mardan_mud_four_state_tb -o "$work/four_state.vvp" \
  tb/mardan_mud_four_state_tb.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  $files > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -qx "FOUR-STATE PASS" "$work/four_state.log"
