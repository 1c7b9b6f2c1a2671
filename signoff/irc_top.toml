include = "signoff/irc_top.limits.toml"
design = "designs/irc_top.json"

# twelve partitions and the spine: every tool gets four times its usual time
patience = 4

# CI times the top against the placed tile's views: -D tile_views=build/tile/abstract
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/synth.v"
odb = "build/top/final/irc_top.odb"
def = "build/top/final/irc_top.def"
gds = "build/top/final/irc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top_shift.sdc"]

# views of the routed tile
[[macro]]
name = "irc_tile"
lef = "$tile_views/irc_tile.lef"
lib = { slow = "$tile_views/irc_tile_ss.lib", typical = "$tile_views/irc_tile_tt.lib", fast = "$tile_views/irc_tile_ff.lib" }
gds = "build/tile/final/irc_tile.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop but the reset synchronizers' by a scan flop and stitches 32 chains; scan_out is tied low in the RTL"
