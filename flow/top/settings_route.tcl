# scan links under the hold margin at global route: delay cells at SI, of
# about this delay at FF, ps, and at most this many a link
set scan_hold_cell HB4xp67_ASAP7_75t_L
set scan_hold_stage 30
set scan_hold_stages 6
# Hold repair at global route took 2,500 iterations and 1 h 45 min (TNS from
# -31.7 to -2.6 ns, -9.0 ns at iteration 1,500). With -max_iterations at
# this count it ran 1,976 iterations, one for each endpoint that missed, in
# about 80 minutes, and stopped at -9.0 ns (RSZ-0064); what ended it there
# is not known.
set hold_max_iterations 1500

# routing
# The tile's derating (0.45, 0.35, 0.2 on M2 to M4) left 512 tracks of
# horizontal overflow in 362 gcells at the spine's centre, where the inverter,
# the dealer and the merge meet; the top's horizontal layers get more of
# their tracks.
set routing_adjustment {M2 0.35 M3 0.3 M4 0.1 M5 0.15 M6 0.05 M7 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# The top's detailed route runs after the tile's views are written, so it
# takes fourteen of the fifteen cores. The count is fixed, so that its
# result repeats.
set route_threads 14
# slew and capacitance margins of the repair at global route, percent
set grt_slew_margin 40
set grt_cap_margin 20
