include = "signoff/kf_tile.limits.toml"
design = "designs/kf_tile.json"
patience = 2

# The build folder can be named on the command line (-D tile_build=...) to judge a trial copy.
[vars]
tile_build = "build/kf_tile"

[files]
synth = "$tile_build/1_synth.v"
odb = "$tile_build/9_eco.odb"
gds = "$tile_build/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_tile_shift.sdc"]

# Tile port budgets for the one-cycle hop between neighbouring tiles (plan, "Tile port budgets")
[[timing.port]]
name = "*"
input_ns = [-0.025, 0.370]
output_ns = [-0.020, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by the flow after placement"
