set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set threads 8

# floorplan
set tile_master irc_tile
set aspect_ratio 4.0
set channel 10.0
set margin_north 5.0
set margin_south 5.0
set margin_west 15.0
set margin_east 5.0
set row_inset 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
# tiles sit on both the site grid and the M5 track grid, so that one
# abstract lines up with the top's tracks in every column
set tile_grid 0.432
set tile_halo 0.54
# the spine's straps stop one row short of the placement halo, so that the
# rail on the halo's edge still gets its vias
set tile_grid_halo 0.27

# pins
set stream_layer M7
set re_ports {re_tdata* re_tuser* re_tlast re_tvalid re_tready}
set llr_ports {llr_tdata* llr_tkeep* llr_tlast llr_tvalid llr_tready}
set west_layers {M4 M6}
set west_ports {ahb_* fabric_clk fabric_rst_n core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
set pin_length 0.4

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set rail_pitch 0.54
set spine_strap_layer M5
set spine_strap_width 0.12
set spine_strap_spacing 0.072
set spine_strap_pitch 5.4
set spine_strap_offset 2.7
# M8 at the M5 straps' pitch, so that the tiles' supply pins meet it every
# 5.4 um; at 10.8 um the north tiles read 2.1% drop (run top_ir_01)
set mesh_layers {M8 M9}
set mesh_width {1.2 1.6}
set mesh_spacing {1.2 1.6}
set mesh_pitch {5.4 21.6}
set mesh_offset {3.0 3.0}
set stack_cut_pitch 0.078
set stack_cut_rows 4
set mesh_cut_pitch 0.114
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# the two stages of each reset synchronizer stay plain flops
set scan_exempt {u_core_reset/* u_fabric_reset/*}

# placement
# The clock tree, the repairs and the hold cells add 25 to 30 points to the
# densest 10 um windows of the spine's centre, which reached 91% at the last
# global route of run top_route_08 and kept the router's last violations.
# The spine is under a fifth full, so the centre is spread further.
set place_density 0.45
set max_displacement {80 80}
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M4-M7
# SLVT cells serve setup repair after the clock tree alone, since the
# specification caps their share for leakage
set fast_vt_cells *_ASAP7_75t_SL
set dont_use [concat $::env(DONT_USE_CELLS) $fast_vt_cells]

# scan chains: two tile chains each through the tiles, then the spine's
set scan_chains 32
set tile_chains 4
set tile_chains_per_chain 2
set scan_bin_width 40.0
set scan_port_buffer BUFx4_ASAP7_75t_R

# constants: one tie cell per pin
set tie_ports {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation 0.5

# flow checks: resets asynchronous at their pins, bounded by set_max_delay
set async_reset_ports {core_rst_n fabric_rst_n}

# LLR port buffers, at the spine's south edge
set llr_port_buffer BUFx12f_ASAP7_75t_R
