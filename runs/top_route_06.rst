Top routing 6
=============

Detailed route of the global-routed top of run top_grt_09
(``build/top/grt_repaired.odb``, flow of commit 781c8c6) on fourteen
threads, the same database as run top_route_05, which the end of its
build session stopped during its 10th pass.

Router passes
-------------

The passes repeat run top_route_05's counts on the other thread count::

    pass        0       1       2       3      4      5      6      7
    violations  47,694  17,343  15,039  4,398  2,586  2,105  1,685  1,529
    run 03      39,523  12,020  10,159  1,401  369    150    102    55

    pass        8       9       10      11     12     13     14     15
    violations  1,324   1,072   797     428    359    305    293    249
    run 03      18      18      10      8      3      3      0      -

After the 15th pass the counts went 99, 128, 75, 47, 37, 21, then 20
for five passes, 8 for five, and 2 from the 32nd pass on, through the
router's own stubborn-tile and guide-tile passes (50 passes when this
record was written, 3 h 20 min in). The two left are a short on M2
between ``u_merge/_00372_`` and ``u_merge/_05887_`` and a spacing
violation on M3 between VDD and ``u_merge/net12050``, both at x 527 um,
y 111 um.

The first three passes took about 50 minutes on all fourteen threads.
From the 8th pass on the router ran on one thread for most of each pass,
about 10 to 15 minutes each, on the same few hundred violations.

Where the violations are
------------------------

The router's report after the 5th pass (2,105 violations) puts 1,835 of
them in two 20 um squares at the spine's centre, x 500 to 540 um and
y 100 to 120 um, at the south edge of the spine by the merge; after the
10th pass it is 734 of 797. Most are end-of-line keep-outs and shorts
on M2 to M4. A count of the global-routed database in that 40 x 20 um
window::

    cells 3,729, cell area 528 of 800 um2 (66%)
    hold buffers 1,241, all BUFx2_ASAP7_75t_R, in u_merge
    hold buffers in the whole top 10,496: 10,493 BUFx2_ASAP7_75t_R

A third of the window's cells are hold buffers on the paths from the
tiles' token outputs to the merge's column registers, where the repairs
before routing work to a hold uncertainty of 50 ps (run top_grt_08). Run
top_route_03, which repaired them to 10 ps and had about 4,000 fewer
repair and hold cells, routed clean after 15 passes.

None of the hold buffers is an HB delay cell, although the flow frees
them for hold repair: every one is BUFx2. Two trials (not in the flow)
ran the grt stage's functional hold repair again on its database
(``grt.odb``, global-route parasitics, the 50 ps uncertainty, 300
iterations), once as the flow runs it and once after ``set_opt_config
-disable_buffer_pruning true``::

                      new cells                     worst hold after
    pruning on        1,884 BUFx2_ASAP7_75t_R       +0.3 ps
    pruning off       1,429 HB4xp67_ASAP7_75t_L     -10.6 ps (RSZ-0064)

So the resizer's buffer pruning is what keeps the delay cells out. With
them, the repair used a quarter fewer cells but had not closed within
the 300 iterations; neither trial was routed.

Port budgets in sessions with two corners
-----------------------------------------

The global route's one hold miss, ``re_tdata[401]`` into
``u_ingress/back_data[401]`` (-25.3 ps), was timed again on the same
database and parasitics in two sessions of its own::

    corners loaded     reference latency at FF   register clock   slack
    ss and ff          710.3 ps                  821.6 ps         -25.3 ps
    ff alone           746.3 ps                  821.6 ps         +10.6 ps

The SDC times every port from the register nearest the mean clock
arrival (a reference pin). With both corners loaded, the flow's sessions
read that pin's latency at FF 36 ps early, so every input path looks 36
ps shorter of hold than it is, and the repairs pad it. The spine's
registers at FF arrive at 822.5 ps on the mean and the RE registers at
819.8 ps, so the RE registers sit at the mean and need no such delay. A
trace from the 617 data and control inputs finds 2,042 of the top's hold
buffers behind them. Sign-off times one corner a session and does not
see the offset. The flow's repairs still run with both corners loaded.

Next
----

The route ends at its 64th pass. The new clean-up stage
(``flow/scripts/top_route_clean.tcl``) then takes the wires off the
three signal nets that the router's last report names and routes them
again; the Vt-swap and final stages and the top's sign-off follow. For
the next build, the hold padding at the spine's centre is the first
cause to remove: the port budgets' 36 ps offset in two-corner sessions,
the 50 ps uncertainty at the registers fed by the tiles (whose need is
read from the extracted hold after this route), and the HB delay cells
that buffer pruning keeps out.
