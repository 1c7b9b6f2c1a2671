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
