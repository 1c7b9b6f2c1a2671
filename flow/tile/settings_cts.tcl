# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40

# gated branches more than this ahead of the ungated registers, ps, get
# delay stages of about the given delay at SS ahead of their gate
set gate_early_threshold 10
set gate_delay_cell BUFx4_ASAP7_75t_L
set gate_delay_stage 16

# timing repair margins, ps
set setup_margin 5
set hold_margin 10

# hold buffers
# The platform bars the HB delay cells with every *xp* cell. Freed for hold
# repair, they took a third of the buffers that BUFx2 needed.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
