include = ["signoff/mardan_mud.limits.toml", "signoff/mardan_mud_power.toml"]
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/mode.sdc", "constraints/func/clk_fe_channelizer.sdc",
    "constraints/func/clk_core_links.sdc", "constraints/func/clk_core_status.sdc", "constraints/func/test.sdc",
    "constraints/func/resets.sdc", "constraints/func/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/mode.sdc", "constraints/shift/clk_fe_ports.sdc",
    "constraints/shift/clk_core_ports.sdc", "constraints/shift/test.sdc", "constraints/shift/resets.sdc",
    "constraints/shift/crossings.sdc"]

# POWER AND STATIC DROP
# The chip's TopMetal2 straps run east-west over the block, one VDD strap every 180 um with a VSS strap halfway
# between, and meet the block's TopMetal1 straps (4 um wide, 45.6 um pitch) at vias where they cross. Those crossings
# are the feed points: VDD at y = 90, 270, 450 and 630 um, VSS at y = 180, 360, 540 and 720 um, on every strap west
# of x = 3,000 um. The east end's last straps are cut short and move with the core width, so they take none. The
# sources stand in signoff/mardan_mud_power.toml, written from the database's straps by make feed-points. A strap
# between two crossings is loaded evenly, so its own drop is I R / 8. At 100 mW the strap carries 0.29 mA over a
# 180 um segment of 0.95 ohm (0.021 ohm a square), which is 0.03 mV, so the 36 mV budget goes to the rails and vias
# below and the pitch can follow the chip.
[power]
workload = "test=workload"
mode = "func"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset ports to every flop, so that scan shift controls them from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_unit.buffer_full*"]
reason = "buffer handoff, full levels from clk_fe into the sequencer's two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.buffer_taken*"]
reason = "buffer handoff, taken levels from clk_core into the input unit's two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_unit.request$*"]
reason = "control request level from clk_fe into the control unit's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_status.acknowledge*"]
reason = "request acknowledge level from clk_core into the input unit's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_fe.sync_stage2*", "u_reset_core.sync_stage2*"]
reason = "peer-in-reset levels, each domain's synchronized reset into a two-stage synchronizer of the other"

[[crossing]]
scheme = "qualified"
from = ["u_input_unit.descriptor*"]
reason = "burst descriptors are held from before full rises until taken is seen, and read only while the synchronized full is high"

[[crossing]]
scheme = "qualified"
from = ["u_input_unit.request_payload*"]
reason = "the request payload is held from before request rises until the acknowledge, and read only while the synchronized request is high"

# COVERAGE
[[coverage.exclude]]
module = "mud_control_status"
text = ["default: begin"]
reason = "request_state has five codes in three bits, and no input leads to the other three"

[[coverage.exclude]]
module = "mud_sequencer"
text = ["default: begin"]
reason = "the sequencer state has eight codes in four bits, and no input leads to the other eight"
