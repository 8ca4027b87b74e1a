include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"
patience = 4

[files]
synth = "build/tile/synth/dfe_tile.v"
def = "build/tile/final/dfe_tile.def"
gds = "build/tile/final/dfe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

# the tile driven at its own ports: resets of a few cycles, one-cycle resets at each phase of the error sampler
# and configuration ports that change without a load, which the top never presents
[[extra_bench]]
top = "dfe_tile_tb"
files = ["$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", "tb/dfe_tile_tb.sv"]
plusargs = ["+test=tile_reset", "+test=tile_config", "+test=tile_short_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after the first global placement; the RTL ties scan_out low"

# Every tile port meets a top register within about 20 um, so each side of a port path is one register and a
# short wire: 22% of the period on each side, as the tile's constraints set.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1987]
output_ns = [0.0, 0.1987]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
