Top clock tree 4: leaf split, port register and tile alignment (trial)
======================================================================

A trial of the top's placement and clock-tree stages in a build folder of
its own, against the views of the tile with its clock tree
(``build/tile/cts_views``), while the tile was routed. Wires are
estimated from placement at SS throughout. The trial was stopped after
the clock-tree stage once the routed tile's views were ready, and the top
was then built from them (run top_grt_08).

Leaf split
----------

The split of run top_cts_03 went into the clock-tree stage
(``flow/scripts/clock_leaves.tcl``). In its first form it cut only the
nets that a buffer drives and that feed clock pins alone, along x::

    clock leaves: 985, widest 233.7 um (clknet_leaf_75_core_clk_root_regs)
    long clock leaves split: 85, 193 group buffers, 31 repeaters
    clock leaves: 1093, widest 137.0 um (clknet_1_0_0_u_merge\/g_column\[5\].gclk_clone1)

13 clock pins stayed over 60 ps, the worst ``u_merge/skid_data[121]`` at
114.2 ps. Its net, ``clknet_1_1__leaf_u_merge/skid_clk_clone4``, feeds
eight registers and one buffer over 86 um in x and 84 um in y, so the
first form passed it over. The second form also takes nets that gates
drive and nets with buffers among their loads (the buffers keep their
place), cuts along y after x, and gives a lone far group a buffer and
repeaters::

    long clock leaves split: 104, 228 group buffers, 41 repeaters
    clock leaves: 1109, widest 40.0 um (clock_leaf_buffer_121_1_net)

=============================  ==========  ==========  ===========
clock pins at SS, estimated    no split    first form  second form
=============================  ==========  ==========  ===========
pins over 60 ps                not read    13          0
worst clock pin slew           not read    114.2 ps    53.1 ps
=============================  ==========  ==========  ===========

Port register
-------------

After the split ``u_merge/llr_tvalid`` hung on two new stages behind the
long-wire buffer ``wire20351``, 77 um from it, and was clocked at
1,226.4 ps against the LLR port registers' mean of 1,146.4 ps. The move
to the nearest clock net close to the mean, which only the repair stage
after routing made before, now runs in the clock-tree stage and again in
the balancing stage (``flow/scripts/port_clocks.tcl``)::

    port register u_merge/llr_tvalid$_SDFFE_PN0P_: clock at 1226.4 ps, mean 1146.4 ps,
        moved to clock_leaf_buffer_116_1_net (1.3 ps off)

The 146 port registers then lay between 1,134.0 and 1,171.9 ps.

Skew across the hierarchy
-------------------------

``make signoff-own-estimate`` and ``scripts/own/run.sh skew`` on the
trial's clock-tree database and the tile's, each with its own wires
estimated, first read 340.6 ps. The estimate script counted clock wires
at the platform's resistance, not on the layer that each level's tree
stage counts them on; with that fixed::

    FAIL clock_skew 238.8ps <=100ps
    u_tile[9]      7005 registers, 1030.8 to 1084.1 ps
    u_tile[4]      7005 registers, 1068.1 to 1121.4 ps
    top           10490 registers, 1108.6 to 1269.6 ps

Every tile lies within 1,030.8 and 1,121.4 ps, each spreading 53 ps,
while the spine's units have medians of 1,142.6 to 1,159.9 ps, with tails
to 1,269.6 ps (the factor broadcast, the reduction and the merge). The
spine is clocked about 75 ps after the tiles. That offset is the cause
the routed top showed on both sides of the tile boundary: hold into the
merge's column registers (-37.6 ps at FF, run top_signoff_03) and setup
from the broadcast into the tiles in flat timing (-32.3 ps). Read with
the tile's view, the offset is larger::

    ungated registers at 1151.8 ps, irc_tile registers at 1049.5 ps (pins plus 275.4 ps)
    irc_tile clock pins delayed by 4 stages for 102.2 ps
    ungated registers at 1151.8 ps, irc_tile registers at 1151.3 ps (pins plus 275.4 ps)

where 275.4 ps is the mean of the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (242.5 and 308.3 ps). The clock-tree and
balancing stages now delay every tile's clock pin by that offset, in
BUFx24 stages, when it exceeds 10 ps. The view reads the offset 25 ps
larger than the flat estimate, so the flat skew will show the tiles
somewhat after the spine; the sign-off timing of the top reads the tile
by the view.

Other figures
-------------

The scan stitching after placement moved five synchronizer second stages
behind their first stages. The new hold margin at the registers that a
tile output reaches (``flow/scripts/hold_margin.tcl``) found 336 of them;
with their uncertainty at 50 ps the worst hold on the clock-tree database
read -29.9 ps (``u_merge/g_column[1].llr_q[54]``), against +5.7 ps with
the SDC's 10 ps. The clock-tree stage ended at setup -29.5 ps (TNS
-42.4 ps) and hold +9.2 ps with the first form, and at -30.7 ps (TNS
-94.4 ps) and +8.8 ps with the second form and the port register's move,
with 91 SLVT cells of 59,130; the alignment of the tiles was tried on that
database only in a session of its own.

Not run: the trial's balancing and global route with the second form and
the alignment, which the top of run top_grt_08 runs instead.
