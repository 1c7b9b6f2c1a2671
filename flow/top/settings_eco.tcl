# repair on the routed database, margin in ps
set eco_setup_margin 5
# hold left on the routed wires: cells of paths under this slack, ps, take
# their RVT twins where every path through them keeps the setup slack given
set eco_hold_target 5
set eco_hold_setup_keep 40
set eco_hold_rounds 10
