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
