#!/bin/bash
# Usage: scripts/four_state_sim.sh [RTL_DIRECTORY]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=$(cd "${1:-rtl}" && pwd)
work=build/tb/four_state
mkdir -p "$work"

# RTL files in design.json order, read from the chosen directory
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open('design.json'))['files']))" "$rtl")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -s mardan_mud_four_state_tb -o "$work/four_state.vvp" -y "$rtl" -Y .sv \
  tb/mardan_mud_four_state_tb.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  $files > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; exit 1; }

vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -qx "FOUR-STATE PASS" "$work/four_state.log"
