set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R}
set threads 8

# floorplan
set utilization 0.58
# wide tiles so that six columns and two rows make a 4:1 strip
set aspect_ratio 1.55
set core_margin 1.08
set site asap7sc7p5t

# pins
set pin_layer M5
set pin_edge_margin 2.0
set pin_order {re_* cov_* fac_* tok_* core_clk core_rst_n scan_en scan_in* scan_out*}

# power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 4
set scan_columns_per_chain 4
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_port_buffer BUFx4_ASAP7_75t_R

# constants: one tie cell per pin
set tie_ports {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation 0.5

# placement
set place_density 0.65
set min_routing_layer M2
set max_routing_layer M5
set clock_routing_layers M4-M5
set dont_use $::env(DONT_USE_CELLS)

