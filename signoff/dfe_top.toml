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
lib = { slow = "build/tile/views/dfe_tile_slow.lib", typical = "build/tile/views/dfe_tile_typical.lib", fast = "build/tile/views/dfe_tile_fast.lib" }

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
