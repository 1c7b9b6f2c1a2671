Top global route 9: rebuild and clock arrivals
==============================================

The build machine was replaced again, so the tile and the top were built
from an empty folder on the flow of commit 781c8c6, whose top stages up to
the incremental repair round are those of run top_grt_08. The tile
(synthesis to views, route 51 min on ten threads) and the top repeat runs
tile_route_05 and top_grt_08 line for line: the same clock-tree report,
the same repairs and the same slack::

    top grt          3,267 s   repair_design: 1,420 slew violations, 2,114 buffers
    top grt_repair     328 s   tns max 0.0, worst slack max 1.3, worst slack min -25.3
                               SLVT cells: 330 of 73400 (0.45%)

The full sign-off run of the rebuilt tile (run tile_signoff_05,
``signoff run signoff/irc_tile.toml -j 8 --record``) gave SIGNOFF PASS,
26 checks passed, with the same 15 recorded figures as runs
tile_signoff_03 and tile_signoff_04 (setup +19.0 ps, hold +2.8 ps,
20.3 mW), so ``runs/signoff.csv`` did not change.

The hold miss is the one of run top_grt_08, ``re_tdata[401]`` into
``u_ingress/back_data[401]``::

    710.3  clock network delay (propagated), input external delay 0
     26.0  hold31148/Y (BUFx2_ASAP7_75t_R)
     10.5  hold30794/Y (BUFx12f_ASAP7_75t_SL)
     11.9  wire28109/Y (BUFx16f_ASAP7_75t_SL)
    821.6  clock network delay at the register
    -25.3  slack (VIOLATED)

Setup repair has swapped the port's hold buffer and the long-wire buffer
behind it to SLVT, so the one net that feeds both RE registers of the bit
is fast for the far one and too fast for the near one. Hold repair cannot
add delay there without losing setup on the other branch.

Clock arrivals of the clock-tree stage
--------------------------------------

To see where the 161 ps spread of the spine's registers in run top_cts_04
comes from, the clock-tree stage's database was read at SS with the
placement's wire estimate and the clock wires on M6, and every core_clk
register clock pin of the top was traced back to the port (a trial script,
not part of the flow). The tiles count as their clock pin plus the view's
260.3 ps. Of 10,502 clock pins::

    1,061 to 1,120 ps   10,212 pins
    1,120 to 1,170 ps      257 pins
    1,170 to 1,223 ps       33 pins

The earliest are the dealer's credit counters and the merge's command
registers on ``clkbuf_leaf_59``, an ungated leaf at the spine's centre
whose clock pins needed no split. Every pin after 1,170 ps sits in a group
of a split leaf with two repeaters on the way (``clock_leaf_buffer_131_1``
to ``_3`` for ``u_bcast/fac_valid[10]`` and ``u_reduce/g_east[0].valid``,
``_213_1`` to ``_3`` for the broadcast's data registers), each repeater
adding 12 to 20 ps. The split therefore makes slew but gives far groups
one to two stages more than near ones. Driving a far group from a tree
node near it, not from its own far leaf buffer, would take out most of
the tail, and the tiles' alignment at the balancing stage, which now
delays early tiles to the latest tile before it compares them with the
spine, leaves the tiles 35 ps late; neither change is in this run.

A trial of the first (not in the flow) hung each far group of a buffered
leaf on the input net of the nearest leaf buffer behind the same clock
gate, through two buffers, which took 34 far groups off their repeaters.
It made things worse: the clock pins spread from 874 to 1,220 ps, since
some of those input nets lie on a higher level of the tree than the
group's own leaf (20 registers 110 to 190 ps early), and the late-gate
step then moved two of the merge's column gates up by 85 and 105 ps.
The trial's trace also found 264 fewer register clock pins with an
arrival (10,238 against 10,502), which was not analysed. Balancing a far group needs its arrival, not its stage count.

Detailed routing followed on fourteen threads (run top_route_06).
