Top global route 8
==================

The top from an empty build folder on the flow of commit cf9ded5, against
the views of the routed tile of run tile_route_05: placement, the clock
tree with the leaf split, the LLR port register's move and the tiles'
alignment (run top_cts_04), the second balancing, the global route with
its repair, and the incremental repair round. Eight threads.

Clock tree
----------

::

    clock leaves: 974, widest 275.1 um (clknet_leaf_70_core_clk_root_regs)
    long clock leaves split: 105, 228 group buffers, 50 repeaters
    clock leaves: 1097, widest 40.0 um (clock_leaf_buffer_118_1_net)
    ungated registers at 1095.7 ps, irc_tile registers at 1022.4 ps (pins plus 260.3 ps)
    irc_tile clock pins delayed by 3 stages for 73.3 ps
    port register u_merge/llr_tvalid$_SDFFE_PN0P_: clock at 1135.9 ps, mean 1095.3 ps,
        moved to clock_leaf_buffer_126_1_net (0.1 ps off)

The routed tile's view gives an insertion delay of 260.3 ps (the mean of
its two arcs), against 275.4 ps for the tile with its clock tree alone.
The stage ended at setup -15.1 ps and hold +8.0 ps, with 80 SLVT cells.

The balancing stage's first global route then read the tiles' registers
35 ps after the ungated registers (1,273.0 against 1,238.4 ps): the
repeaters to the tiles' clock pins and the delay chains slowed more on
the route's wires than the spine's tree did, and ten of the twelve pins
were delayed again to the latest one. The alignment acts only when the
tiles are early, so it left this as it was. The stage moved 20 late gates
up the tree and delayed 6 early ones, at setup -66.4 ps and hold
-53.2 ps before its edits.

Global route and repair
-----------------------

The first route read setup -70.3 ps and hold -44.4 ps. With its margins
of 40% and 20%, ``repair_design`` found 1,420 slew violations and one
capacitance violation, inserted 2,114 buffers in 1,074 nets and resized
416 cells; setup repair worked on 489 endpoints. The hold uncertainty
of 50 ps went on 453 registers fed by the tiles, and the worst hold read
-69.4 ps with it; 1,544 scan links got 1,767 delay cells, and hold repair
in functional mode stopped at -27.0 ps at ``u_reduce/g_west[2].partial[3]``
(RSZ-0064; TNS from -7,632.6 to -84.6 ps), one of those registers, which
the SDC's 10 ps would put at +13 ps. The second full route ended with no
overflow (1,384,918 um) at setup -100.7 ps (TNS -710.9 ps) and hold
-20.7 ps. The stage took 58 minutes.

The incremental round (5 minutes) repaired setup on 56 endpoints and
hold on 1,797, with 1,886 hold buffers::

    tns max 0.0
    worst slack max 1.3
    worst slack min -25.3
    SLVT cells: 330 of 73400 (0.45%)

The worst hold is ``re_tdata[401]`` into ``u_ingress/back_data[401]``, an
input port at the SDC's 10 ps; the next endpoint has +0.7 ps.

==========================  ================  ================
at the incremental round    run top_grt_07    this run
==========================  ================  ================
setup WNS                   -14.6 ps          +1.3 ps
setup TNS                   not kept          0
hold WNS                    +3.6 ps           -25.3 ps (one port)
SLVT cells                  not kept          330 (0.45%)
==========================  ================  ================

The hold figure of this run includes the raised uncertainty at the
registers fed by the tiles, where run top_grt_07 worked to 10 ps.
Detailed routing followed (run top_route_05).
