# repair on the routed database, margin in ps
set eco_setup_margin 5
# hold left on the routed wires: cells of paths under this slack, ps, take
# their RVT twins where every path through them keeps the setup slack given
set eco_hold_target 5
set eco_hold_setup_keep 40
set eco_hold_rounds 10
# shift mode: cells on setup paths under this slack, ps, take their SLVT
# twins where every hold path through them keeps the hold slack given, in
# at most this many rounds
set eco_shift_setup_target 5
set eco_shift_hold_keep 40
set eco_shift_rounds 10

# clock arrivals at the port registers on the routed wires (see
# port_skew.tcl): groups more than the window off the port registers' mean
# at SS, ps, are moved up their own driver chain or behind up to the given
# number of delay stages of about the given delay at SS, ps
set clock_eco_window 35
set clock_eco_stage_cell BUFx24_ASAP7_75t_L
set clock_eco_stage_delay 27
set clock_eco_max_stages 4
# a clock gate moves as a whole when port registers are at least this share
# of its registers, and a register alone otherwise
set clock_eco_node_share 0.5
# paths that leave the group keep this slack, ps, with a shift at FF of
# this share of the shift at SS (FF's arrivals are 0.67 of SS's on the top
# of run top_route_11); shifts are searched up to the limit, ps. At 5 ps
# the RE inputs' hold at FF, 41 to 46 ps at the registers of the two early
# ingress gates, allowed them one delay stage of 27 ps, which left them
# 61 to 67 ps before the mean at SS.
set clock_eco_margin 3
set clock_eco_fast_ratio 0.67
# the derate (5%, early or late) on a clock path that a move makes private
# takes this share of its delay from every path that leaves the group.
# Without this, a trial of this stage (run top_route_12) passed a move
# whose hold at FF then read -48.1 ps on a scan link into a moved ingress
# gate's register, where the shifts alone left at least the margin.
set clock_eco_derate_share 0.05
# An RVT gate whose enable would miss setup takes its LVT twin in the
# Vt-swap stage, about 21 ps faster at SS (the specification); a move may
# count on this much of it, ps. Without it, the enable's setup held the
# merge's output gate clone 2 at one buffer up its chain, 57.0 ps after the
# ports' mean in sign-off (run top_signoff_11).
set clock_eco_enable_credit 15
set clock_eco_limit 150
# a move is made only when it brings the group this much nearer, ps
set clock_eco_gain 5
# the router's passes after the moves, at most, in each round
set clock_eco_route_iterations 10
