Top routing 13: both levels from an empty folder, and the clock moves against the clock's mean
==============================================================================================

The build machine had been replaced and no build folder was left, so both
levels were built again from an empty folder on the flow of commit
``4903488``: ``make vectors``, ``make tile-final tile-views``, ``make
top-synth`` beside the tile, then ``make top-route-clean``, ``make
top-clock-eco`` and ``make top-final handoff TOP_ECO_SOURCE=clocked``,
eight threads a stage and fourteen in the top's routes. The tile's sign-off ran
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

Route and clean-up
------------------

``route`` took 5,008 s on 14 threads (24.2 GB at the peak) and ended after its eighth pass with
no violation (violations by pass 38,320, 9,561, 8,042, 534, 38, 19, 19,
0, as in run top_route_11); ``route_clean`` found no violation (4 s).

Clock moves
-----------

The plan (``make top-clock-eco``, 193 s) on the extracted wires of the
cleaned database, setup -54.1 ps and hold -8.3 ps before any move, as in
run top_route_11's Vt-swap stage::

    port registers of core_clk: 744, mean clock arrival 1314.8 ps at SS
    (port registers alone 1322.6 ps), worst -85.7 ps at
    u_ingress/back_data[111], 129 over 35 ps

    node or register                          off the mean (ps)   move
    u_ingress/u_back_gate/u_icg_clone3        -80.2 to -58.2      2 delay stages, +54.0
    u_ingress/u_back_gate/u_icg_clone4        -85.7 to -59.8      2 delay stages, +54.0
    u_ingress/ready_q                         -37.6               none
    u_ingress/valid_q                         -37.3               1 delay stage, +27.0
    u_seq/st_bundle_count[13]                 -50.3               2 delay stages, +54.0
    u_seq/slot_count[13]                      -50.6               2 delay stages, +54.0
    u_seq/slot_count[2]                       -50.9               2 delay stages, +54.0
    u_core_reset/stage2                       -41.4               1 delay stage, +27.0
    u_merge/u_out_gate/u_icg                  +43.6 to +45.1      none (its enable's setup)
    u_merge/u_out_gate/u_icg_clone1           +46.3 to +47.3      none (its enable's setup)
    u_merge/u_out_gate/u_icg_clone2           +81.4 to +83.0      up its driver chain, -49.9
    u_merge/u_out_gate/u_icg_clone3           +55.2 to +56.2      up its driver chain, -49.9
    u_merge/u_out_gate/u_icg_clone4           +51.8 to +53.0      up its driver chain, -49.9
    scan links given one HB4xp67 at SI: 4 (valid_q, st_bundle_count[13],
    slot_count[13], slot_count[2])

The mean of all the clock's registers stands 7.8 ps under the port
registers' own. Measured from it, the merge's clone 2 had read +81.4 to
+83.0 ps before any move; attempt 4 of run top_route_12 moved it by
-24.8 ps, which gives +56.6 to +58.2 ps, and sign-off read 57.0 ps on
those registers (run top_signoff_11). The merge's gate and its clone 1,
which no move may take earlier, are the latest registers after the plan,
at +47.3 ps.

The pin at which the routes of run top_route_12 had stopped with
DRT-1231 (``u_inverter/u_rsqrt/shift_5[1]/SE``) was written into the
stage's access list by hand as soon as the plan had been written, to
save a route that would stop on it; so this run does not show the make
rule's own retry.

The moves (2,377 s, 25.3 GB at the peak): 10 moves and 4 scan-link cells,
6 clock buffers left without a load removed, 29 nets routed again with
the net of the seeded pin; no cell moved more than 1.6 um in the
legalization. The detailed route over the kept wiring ended with no
violation (violations by pass 139, 5, 1, 0) and no DRT-1231. On the
extracted wires after the moves, in the stage's two-corner session::

    after the moves: mean clock arrival 1314.8 ps at SS, worst +47.6 ps
    at u_merge/llr_tdata[18], 38 over 35 ps
    setup -54.0 ps (TNS -3,215.4 ps), hold -8.3 ps, before the Vt swaps

The worst register is behind the merge's gate clone 1, which did not
move.

Vt swaps and final stage
------------------------

``make top-final handoff TOP_ECO_SOURCE=clocked``: the Vt-swap stage on
the clock moves' database gave ten clock gates whose enable slack was
under its 5 ps margin their LVT twins, among them the merge's output gate
(-5.2 ps) and its clones 1, 2 and 3 (+0.4, +4.6 and +3.7 ps), then swapped
209 cells in all with 19 to their RVT twins for hold (a second hold round
found none); its shift-mode round gave 107 cells SLVT, 610 of 76,658
(0.80%). The sessions' closing reports again gave figures that the
database does not give (-1,995.4 ps and -9,028.1 ps), as in runs
top_route_11 and top_route_12; hold -6.1 ps. Final 94 s, hand-off views
written. ``runs/top_route_13.png`` is the picture of this final top.

Sign-off of this top, timing only: run top_signoff_12
------------------------------------------------------

``signoff run signoff/irc_top.toml --only timing -j 13 --out
build/signoff_timing`` (signoff 1.6d), from 04:51, against the tile's
views, with ``signoff/pending`` as committed (its port-skew row in
place). A full run would not have ended inside the session. Of the
timing group:

- parasitics, electrical and corners pass (13 of 13 electrical items).
- slack: setup met in both modes at every corner; hold -6.1 ps at FF on
  18 of 25,385 endpoints in func mode (37.1 ps in all) and 27 of 36,222
  in shift mode (61.5 ps in all), worst the scan link from
  ``u_bcast/fac_data[320]`` into ``u_merge/read_index[2]/SI``, which the
  moves did not touch; run top_signoff_10 read -6.1 ps on 24 and 34
  endpoints (52.6 and 81.8 ps in all). TT and SS pass.
- clocks: port skew in func mode 39.6 ps at SS (worst
  ``u_merge/llr_tdata[18]`` at 1.275 ns against the mean of 1.236 ns, 0 of
  743 port registers over 50 ps), 29.5 ps at TT and 28.3 ps at FF, all
  within the limit; run top_signoff_10 read 81.0, 68.4 and 60.0 ps. Clock
  slew passes. The check failed only because the committed pending row
  for port skew, written for the default flow's top, had nothing under it.
- sdc, constrained and exceptions pass. The verdict, for the group alone,
  is SIGNOFF FAIL on that pending row.

The own flat timing (``OWN_THREADS=2 scripts/own/run.sh flat_timing``,
started beside the sign-off run) on this top and the tile of this build
read setup -25.7 ps at SS in func mode (726 s) and hold -15.5 ps at FF in
func mode (773 s), as in run top_signoff_10; its shift-mode parts had not
ended when this record was written.

Not run
-------

The drc, LVS, routing, power, IR, function and logic checks of a full
sign-off of this top, the own checks but flat timing in func mode, and the scan
shift simulation. This top is a trial of the clock-move stage; the default
flow still reads the cleaned database (``TOP_ECO_SOURCE=cleaned``),
whose sign-off is run top_signoff_10, and the README's figures and
``signoff/pending`` stay those of that run.
