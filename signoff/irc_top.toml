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
# The tiles' scan inputs are stitched after synthesis; with scan_en at 0 the
# tiles do not read them, so both netlists are compared with them at 0.
hold = { scan_en = 0, test_mode = 0, "irc_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop but the reset synchronizers' by a scan flop and stitches 32 chains; scan_out is tied low in the RTL"

# clock-domain crossings, all inside irc_ahb_regs and its two handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_transfer.src_busy", "u_regs.u_config_transfer.acknowledge", "u_regs.u_status_transfer.src_busy", "u_regs.u_status_transfer.acknowledge", "u_regs.u_config_transfer.dst_valid"]
reason = "four-phase handshakes: each request and acknowledge enters a two-flop irc_sync in the other domain; the core's configuration-valid flag is synchronized into the fabric domain alike. Each request register carries the name of the output that it drives (assign src_busy = request), which synthesis keeps"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_transfer.hold_data", "u_regs.u_status_transfer.hold_data"]
reason = "held data, captured only on the rising edge of the synchronized request, and unchanged until the synchronized acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its own two-flop irc_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds the synchronized resets released, so the raw resets reach no register"

# AHB-Lite signals that this slave does not use
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never signals an error, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register is a 32-bit word, so the size and the byte address are not decoded; NONSEQ and SEQ are served alike; register data is at most 18 bits wide"
