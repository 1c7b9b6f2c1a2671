Top clock tree 1
================

The top of run top_place_04 (third attempt), with the flow's clock tree
stage, against the timing views of the tile with its own tree
(``make tile-cts-views``), whose clock arcs give the tile's insertion delay
as 224 to 306 ps at SS.

The tree builder put the twelve tiles and the 85 clock gates on one tree and
the 2,853 ungated registers on another, and delayed the register tree by 17
BUFx24 so that its registers match the tiles' pins plus their insertion
delay. At SS the ungated registers arrive at 1,006 ps on average, since the
clock crosses the strip from the west pin, and the registers behind most
gates arrive within 60 ps after that mean::

    Clock core_clk
     1141.4 source latency u_bcast/fac_data[394]$_DFF_P_/CLK ^
     -621.9 target latency u_tile[10]/core_clk ^
      520.6 setup skew
    worst slack max -171.0
    worst slack min -187.6

With 5% derates on about a nanosecond of unshared clock path, registers on
different branches lose up to 100 ps against each other.

A worst hold path at FF runs from a register behind the merge's output gate
(clock at 506 ps) to an ungated ingress register (693 ps) over a scan link.
Setup repair reached -54.1 ps (TNS -100.5 ps). Hold repair found 9,206
endpoints under the 10 ps margin and inserted only 49 buffers before it
stopped on the setup margin (RSZ-0064), leaving -103.9 ps.

Global routing then gave -385.1 ps setup and -317.1 ps hold on its own
parasitics, and hold repair at that stage made slow progress (TNS
-317,000 ps after an hour), so the run was stopped there. The top was not
routed.

A trial that delays each gate's clock by buffers until its registers' mean
arrival matches the ungated registers' showed that most gates are already
within 60 ps of it: at SS the dealer's six stage gates were 0 to 60 ps late
and the inverter's gates 36 to 44 ps late. The worst hold path above is the
extreme pair, not the rule, so the trial was not taken further. It also
showed that ``insert_buffer`` on a clock pin crashes this OpenROAD (signal
11), so the buffers were made by odb.

What the next tree needs: a trunk from the west pin to the spine's centre on
M7 and a balanced spine tree to the columns, so that the latency falls well
below 1 ns and the derates cost less, with the tiles' clock pins taken from
that tree at their insertion delay ahead of the spine's registers.
