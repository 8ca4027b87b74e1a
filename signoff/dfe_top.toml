include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 6

[files]
synth = "build/top/synth/dfe_top.v"
def = "build/top/final/dfe_top.def"
gds = "build/top/final/dfe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dfe_tile"
lef = "build/tile/views/dfe_tile.lef"
gds = "build/tile/final/dfe_tile.gds"
report = "build/signoff/tile-full/report.json"
lib = { slow = "build/tile/views/dfe_tile_slow.lib", typical = "build/tile/views/dfe_tile_typical.lib", fast = "build/tile/views/dfe_tile_fast.lib" }

# crossings between core_clk and ring_clk, and the raw resets (Indus-DFE specification, Clocks and modes,
# Posted core-domain accesses and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ctrl.ack_q", "g_lane[*].u_node.req_q", "u_reset.core_reset_q"]
reason = "the four-phase request and acknowledge of each lane's posted access, and the core reset seen by the ring side, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1_q"]
reason = "ring_rst_n is asynchronous and is asserted and released through the ring domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1_q"]
reason = "core_rst_n is asynchronous and is asserted and released through the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_ctrl.result_q", "g_lane[*].u_node.address_q", "g_lane[*].u_node.thresh_q",
  "g_lane[*].u_node.theta_q", "g_lane[*].u_node.target_q", "g_lane[*].u_node.tap_q", "g_lane[*].u_node.shift_q",
  "g_lane[*].u_node.data_q", "g_lane[*].u_node.errshift_q", "g_lane[*].u_node.command_q"]
reason = "shadow configuration, command, address and data of a posted access, and the core result, are held still while the synchronized request or acknowledge that loads them on the other side is high, provided core_clk keeps to its lower limit across a ring reset (Indus-DFE interface, section Timing at the ports), and the bench's config, refusal and histogram runs load them in mid-traffic"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched by location after the first global placement; the RTL ties the top's scan_out bits low"

# scan and shift-mode budgets, and the drivers of clocks and resets
[[timing.port]]
name = "scan_in[3]"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[3]"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

# chain 3 is on the ring clock
[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.09]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.09]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
