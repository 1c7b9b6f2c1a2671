Tile routing 1
==============

The first detailed route of the tile, from the global route of run
tile_grt_01 (no overflow, M2 at 61.8%), on 8 threads.

The router took 2 h 38 min. The first passes left many markers, most of them
end-of-line keep-outs on M2, and the last of three further passes cleared the last one, with
269,290 um of wire and 679,711 vias::

    0th optimization iteration   21257 violations (M2 eolKeepOut 8514)
    1st                           3645
    2nd                           3166
    3rd                            134
    4th                              6
    next two passes                  1
    last pass                        0

The stage then stopped in filler placement, before writing its database::

    [ERROR DPL-0050] No fillers found for LVTN.

The fill list held only the RVT fillers, and rows that hold LVT cells need
LVT fillers, so the routed result was lost. The route stage now writes its
database as soon as routing ends, and fill moves to the repair stage that
follows, with the fillers and decaps of both Vt flavours.

A scan shift simulation of the tile's clock tree database found that the
tree builder had left the CLK pin of one clock gate
(``u_combiner/u_solve2/g_result_gate[1].u_gate/u_icg``) open, so that 18
registers had no clock. The gate is the same in every trial of the tree
builder, with or without ``-repair_clock_nets`` and
``-no_insertion_delay``. The clock tree stage now joins any open clock pin
to the nearest net of the same kind of sink right after the tree is built,
and the repair stage on the routed database does the same and routes the
net again, should the tree builder drop another.

The second route runs from a new clock tree with these fixes, on 14 threads.
