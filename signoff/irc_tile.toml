include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"

# a partition of about 65,000 cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final/irc_tile.odb"
def = "build/tile/final/irc_tile.def"
gds = "build/tile/final/irc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_tile_shift.sdc"]

# spine side of every tile port: the specification, section Tile port budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches four chains after global placement; scan_out is tied low in the RTL"
