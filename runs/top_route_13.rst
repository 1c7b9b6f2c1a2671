Top routing 13: both levels from an empty folder, and the clock moves against the clock's mean
============================================================================================

The build machine had been replaced and no build folder was left, so both
levels were built again from an empty folder on the flow of commit
``4903488``: ``make vectors``, ``make tile-final tile-views``, ``make
top-synth`` beside the tile, then ``make top-route-clean``, eight threads
a stage and fourteen in the top's detailed route. The tile's sign-off ran
beside the top's stages (run tile_signoff_10).

Commit ``4903488`` changed two things against the flow of runs
top_route_10 to top_route_12. The clock-move stage measures the port
registers against the mean clock arrival of every register of
``core_clk`` (clock gates and tiles aside), the mean from which the port
budgets count, where it had measured against the port registers' own
mean: measured so, the worst late register had read 5.9 and 8.4 ps under
sign-off's figure (runs top_signoff_10 and top_signoff_11). And repeated
code became shared procedures (buffer chains, the clean-up's rounds, the
extraction of routed wires), which the stages of this build ran.

The tile and the top up to the detailed route
---------------------------------------------

::

    stage        time      setup (ps)            hold (ps)
    tile synth   190 s
    tile place   222 s
    tile cts     205 s
    tile grt     330 s
    tile route   3,967 s                                  22.3 GB at the peak; violations by pass 21,221, 3,561, 3,111, 151, 12, 4, 0
    top synth    123 s
    floorplan    187 s
    place        395 s
    cts          566 s     -14.9 (TNS -33.9)     +9.8
    balance      511 s     -96.5                 -131.8   2 unloaded clock buffers removed after the port-register move
    grt          8,330 s   -87.5 (TNS -1,361.2)  -30.0
    grt_repair   703 s     -36.8 (TNS -78.9)     +5.5
    grt_full     726 s     -29.8 (TNS -134.0)    -60.0    after the full route
    grt_final    761 s     +1.6 (TNS 0)          +4.8     329 SLVT of 76,648 (0.43%); shift mode -148.3

Every figure equals that of the same stage in runs top_route_10 (attempt
B from ``grt`` on, attempt A before it): the flow's stages repeat at their
fixed thread counts, and the shared procedures changed no result. The
times are 5 to 18% longer than there, on another machine of the same
kind. The tile's sign-off (run tile_signoff_10, ``signoff run
signoff/irc_tile.toml -j 5 --record``, 23:12 to 23:45, beside the top's stages) again
gave SIGNOFF OPEN on size alone with the figures of run tile_signoff_06
(setup +19.0 ps, hold +2.8 ps, 20.33 mW).

Not run yet
-----------

The top's detailed route started at 02:38 and was running when this
record was written; the clean-up, the clock moves, the Vt swaps, the
final stage and a sign-off run of this top follow it. No figure of this
run replaces those of run top_signoff_10 in the README or
``signoff/pending``.
