Tile routing 2
==============

The tile from a new clock tree (the open clock pin joined, 3,676 hold
buffers, WNS -20.9 ps and hold +9.3 ps at SS and FF on estimated wires) and
its global route (no overflow, WNS -43.3 ps, TNS -410 ps, hold +9.7 ps after
repair), routed on 14 threads in 1 h 59 min and 23.4 GB, then through the
repair stage (no open clock pin, 63,121 fillers and decaps), the final stage
(OpenRCX parasitics) and the GDS stream::

    0th optimization iteration   21742 violations
    1st                           3758
    2nd                           3234
    3rd                            122
    later passes                     1
    last pass                        0
    Total wire length = 269520 um
    Total number of vias = 679685
    [INFO] All LEF cells have matching GDS/OAS cells
    [INFO] No orphan cells in the final layout

Timing in ``func`` with the flow's own extracted SPEF, SS for setup and FF
for hold (not the sign-off figures, which come from ``signoff``)::

    worst slack max -18.0
    tns max -64.7
    worst slack min 5.1
    u_combiner/u_solve2/g22[36]$_DFF_P_/D   -18.02 (VIOLATED)
    u_combiner/u_solve2/g22[38]$_DFF_P_/D   -12.68 (VIOLATED)
    u_combiner/u_solve2/b2[36]$_DFF_P_/D    -12.07 (VIOLATED)

The misses are the solver's Gram accumulation, the same 20-level path that
led after placement and after the tree, where a register behind the solver's
first clock gate captures earlier than the ungated one that launches. The
tile holds 64,981 cells without fill, decaps and taps.

![irc_tile routed (run tile_route_02)](tile_route_02.png)
