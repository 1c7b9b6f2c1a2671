Top clock tree 1
================

The top of run top_place_04 (third attempt), with the flow's clock tree
stage, against the timing views of the tile with its own tree
(``make tile-cts-views``), whose clock arcs give the tile's insertion delay
as 224 to 306 ps at SS.

The tree builder put the twelve tiles and the 85 clock gates on one tree and
the 2,853 ungated registers on another, and delayed the register tree by 17
BUFx24 so that its registers match the tiles' pins plus their insertion
delay. The registers behind the gates were not delayed, so they arrive about
190 ps before the ungated ones. At SS the ungated registers arrive at
1,006 ps on average, since the clock crosses the strip from the west pin::

    Clock core_clk
     1141.4 source latency u_bcast/fac_data[394]$_DFF_P_/CLK ^
     -621.9 target latency u_tile[10]/core_clk ^
      520.6 setup skew
    worst slack max -171.0
    worst slack min -187.6

A worst hold path at FF runs from a register behind the merge's output gate
(clock at 506 ps) to an ungated ingress register (693 ps) over a scan link.
Setup repair reached -54.1 ps (TNS -100.5 ps). Hold repair found 9,206
endpoints under the 10 ps margin and inserted only 49 buffers before it
stopped on the setup margin (RSZ-0064), leaving -103.9 ps.

Global routing then gave -385.1 ps setup and -317.1 ps hold on its own
parasitics, and hold repair at that stage made slow progress (TNS
-317,000 ps after an hour), so the run was stopped there. The top was not
routed.

A trial that delayed each gate's clock by a chain of buffers, sized from the
timer's arrivals at its registers until they matched the ungated ones,
stopped with a crash (signal 11) in ``insert_buffer`` at its first gate, and
was not kept.

What the next tree needs: a trunk from the west pin to the spine's centre on
M7 and a balanced spine tree to the columns, so that the latency falls well
below 1 ns, and gated branches balanced against the ungated registers
(``insert_buffer -load_pins`` without ``-net``, or a tree per gate built with
the tile's insertion delay as its target).
