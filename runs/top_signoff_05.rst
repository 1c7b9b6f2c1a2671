Top sign-off 5
==============

``signoff run signoff/irc_top.toml -j 14 --record --out
build/signoff/irc_top`` (signoff 1.6d) on the final top of run
top_route_07 (flow of commit 7c124c3, Vt-swap stage on the detailed
route's database), with the rebuilt tile by its routed views and the
tile's own run tile_signoff_05. Every check ran in one run, 07:32 to
08:21, drc 2,723 s on 490 windows.

Verdict
-------

::

    SIGNOFF FAIL irc_top (not signed off): 24 passed; failed: routing, lvs,
    electrical, record; open: slack, clocks; not applicable: frozen,
    antenna, rebuilt, faults

    PASS  drc          3 of 3 items passed, 2723 s
          note: the deck ran on 490 of the die's 2450 windows; --seed draws others
          note: 247569 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  lvs          6 of 7 items passed, 1029 s
          fail shorts: 1 shorts: u_merge/_00372_ to u_merge/_05887_
    FAIL  routing      4 of 7 items passed, 1312 s
          fail rules/Metal_Spacing/M3: 1 ... VDD and u_merge/net12050 at 527.824 111.224 um
          fail rules/Short/M2: 1 ... u_merge/_00372_ and u_merge/_05887_ at 527.373 111.087 um

Passing: lock, size, placement, design, structure, grid, crossings,
bench, equiv, coverage, macros, gatesim (20 of 20), parasitics, power
(274.5 mW), corners, ir (VDD 1.00%, VSS 1.29%), rtl, mutants,
exceptions, constrained, sdc, drc, levels and goals. Crossings pass for
the first time in a complete run, and port skew and capacitance pass.
electrical and record failed only on pending rows that no longer
matched a miss (the capacitance row, and the record row, which this run
made obsolete by writing the top's 16 figures to ``runs/signoff.csv``).
Both rows are removed, and rows for the router's two violations
(routing, lvs) are added.

Misses
------

============================  =========================================================
check                         figure
============================  =========================================================
hold, func and shift          -39.5 ps at FF on 248 of 25,342 endpoints (3.28 ns in
                              all), -23.2 ps at TT on 34, SS met;
                              ``u_dealer/re_data[3055]`` into
                              ``u_tile[11]/re_data[239]``
slew, func and shift          23 pins over 0.32 ns at SS, 19 at TT, 16 at FF, worst
                              0.706 ns at ``u_dealer/g_stage[1].u_gate/u_icg/SE``
clock slew, TT                69.3 ps against 60 on 7 of 10,685 clock pins, worst
                              ``u_reduce/g_east[0].partial[6]``
routing, lvs                  M2 short ``u_merge/_00372_`` to ``u_merge/_05887_``, M3
                              spacing VDD to ``u_merge/net12050``
============================  =========================================================

Against run top_signoff_03, on the routed top of the older flow::

                         top_signoff_03            top_signoff_05
    setup                met                       met (+4.8 ps at SS)
    hold at FF           -37.6 ps, 157 endpoints   -39.5 ps, 248 endpoints
    hold at SS           -9.1 ps                   met
    slew at SS           486 pins, 0.650 ns        23 pins, 0.706 ns
    capacitance          1 pin                     none
    port skew            77.9 ps, 1 register       passes
    clock slew at TT     208 pins, 260.0 ps        7 pins, 69.3 ps
    crossings            1 scan link               passes
    routing, lvs         pass                      2 violations, 1 short
    power                271 mW                    274.5 mW

The hold misses moved from the merge's column registers (3 left) to tile
11's RE inputs; run top_route_07 traces them to the dealer's clock
branch, which arrives 49 ps earlier on the extracted wires than on the
global route's estimate. The 16 slow scan-enable pins are the dealer's
and the ingress's clock gates and their clones.

Own checks on the same databases
--------------------------------

::

    PASS slvt_share_tile 0.00%      PASS slvt_share_top 0.61%     PASS slvt_share_all 0.05%
    PASS tile_utilization 61.6%     PASS channel_width 9.882um     PASS outline_ratio 4.0000
    FAIL placed_cells 895112        FAIL clock_skew 215.8ps        FAIL clock_skew_pairs 335.6ps
    FAIL flat_setup_ss_func -37.5ps PASS flat_setup_ss_shift 622.9ps
    FAIL flat_hold_ff_func -50.5ps  FAIL flat_hold_ff_shift -50.5ps
    PASS ir_drop_sum 1.494%
    PASS scan-shift irc_tile: 4 chains, 7005 scan flops
    PASS scan-shift irc_top: 32 chains, 94741 scan flops

Flat hold is 11 ps worse than the view-based figure on the same path,
into ``u_tile[11]/u_in/dat_re[239]``. Flat setup misses on the RE input
ports (``re_tdata[373]`` into ``u_ingress/back_data[373]``): in the flat
design the SDC's reference register is the one nearest the mean of every
register, the tiles' included, and its latency at SS is 1,246.3 ps
against 1,204.7 ps at the top's sign-off, so the inputs launch 41.6 ps
later there.
