# electrical and hold repair on the routed database, margins in ps
# Hold at FF read 41 ps worse on the extracted wires than on the global
# route's (run top_route_03), so this repair works on extracted wires with
# a margin of its own.
set repair_hold_margin 5
set repair_slew_margin 10
set repair_cap_margin 10
# the router's passes on the touched nets, at most
set repair_route_iterations 20
# the second detailed route runs on fourteen cores, with nothing beside it,
# at a fixed count so that its result repeats
set repair_route_threads 14
