# clock tree
set clock_wire_layer M6
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
# the builder's leaves are cut to this span along x, um, each group behind
# its own buffer, with repeaters on a group's wire at most this far apart
set clock_leaf_span 40
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_reach 60
# clock gates: the RTL's ICGx1 is too weak for a gated tree spread along the
# spine (see size_clock_gates)
set clock_gate_cell ICGx4_ASAP7_75t_R
# and a gate whose registers span more than this, um, is cloned, with no
# fewer registers than the second figure a clone (see clone_clock_gates)
set clock_gate_span 60
set clock_gate_group 16

# core_clk's trunk along the spine's middle, from the west pin to the centre
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_stages 6

# gated branches more than this ahead of the ungated registers, ps, get
# delay cells of about the given delay at SS ahead of their gate
set gate_early_threshold 20
# A delay cell here added about 97 ps, not 55, and turned gates 25 ps early
# into gates 70 ps late (run top_grt_03), so the stage is a strong buffer.
set gate_delay_cell BUFx24_ASAP7_75t_L
set gate_delay_stage 27
# and the tiles' clock pins more than that ahead of the latest, strong
# buffers at the pin's driver
set macro_delay_cell BUFx24_ASAP7_75t_L
set macro_delay_stage 27
# and every tile's clock pin, when the tiles' registers (pin plus the view's
# insertion delay) arrive more than this ahead of the ungated registers, ps
set macro_align_threshold 10
# gated branches more than this after the ungated registers, ps, are moved
# up the tree
set gate_late_threshold 20
# repeaters on the wire to a tile's clock pin, at most this far apart, um
set macro_repeater_cell BUFx24_ASAP7_75t_L
set macro_repeater_limit 60

# output streams whose registers are held near their mean clock arrival:
# at most this far from it, ps, and moved only to clock nets this close, um
# At 30 ps the LLR registers' skew read 50.55 ps after the route against the
# limit of 50 (run top_signoff_06).
set port_skew_streams {llr_*}
set port_skew_target 20
set port_skew_reach 40

# timing repair margins, ps
set setup_margin 5
set hold_margin 10
# hold uncertainty at the registers that capture the tiles' outputs, in the
# repairs before the route, ps (the SDC's 10 plus the gap of run top_route_03)
set tile_capture_hold_uncertainty 50
# counting the registers that a tile output reaches through this many cells
set tile_capture_depth 2

# hold buffers
# The platform bars the HB delay cells with every *xp* cell. Freed for hold
# repair, they took a third of the buffers that BUFx2 needed.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
