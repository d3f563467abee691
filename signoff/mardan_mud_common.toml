# MODES
[[mode]]
name = "func"
vars = { MUD_GRADE = "$grade" }
sdc = ["constraints/func/clocks.sdc", "constraints/func/mode.sdc", "constraints/func/clk_fe_channelizer.sdc",
    "constraints/func/clk_core_links.sdc", "constraints/func/clk_core_status.sdc", "constraints/func/test.sdc",
    "constraints/func/resets.sdc", "constraints/func/crossings.sdc"]

[[mode]]
name = "shift"
vars = { MUD_GRADE = "$grade" }
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/mode.sdc", "constraints/shift/clk_fe_ports.sdc",
    "constraints/shift/clk_core_ports.sdc", "constraints/shift/test.sdc", "constraints/shift/resets.sdc",
    "constraints/shift/crossings.sdc"]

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
