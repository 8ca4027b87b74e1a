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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after the first global placement; the RTL ties scan_out low"
