Top routing 9
=============

A new layout of the top from the current RTL (commit ``98bdd6d``), so that
the stages read ``build/top/synth.v`` again and the patch stage is not
needed, against the views of the tile of run tile_signoff_06. The first
attempt ran the flow of commit ``58f75f7``, the second that of commit
``34079b1``, on eight threads. Neither reached the detailed route.

Causes and fixes
----------------

Run top_signoff_06 named these causes of its misses. Each has a fix in
the flow, not on a single path:

============================================  ==========================================================
cause (run top_signoff_06)                    fix
============================================  ==========================================================
spine centre at 86% to 91% of cell area in    placement density 0.45 (was 0.6); the spine is 18% full
10 um windows at the last global route;       on average, and the clock tree, the repairs and the hold
router violations and 69 um legalization      cells add 25 to 30 points in the densest windows
moves at the RE port registers
``scan_en`` drives six SE pins from its port  every input without a port buffer gets a BUFx4 at
                                              placement (``buffer_ports`` leaves inputs under case
                                              analysis: ``scan_en`` and ``test_mode``), and every
                                              input's net to its buffer is marked don't-touch
merge clock-gate enable steered by            gates within 40 ps of their enable's setup get delay
``llr_tready`` at -11.7 ps after the route    stages (was: only gates that missed, 10 ps margin);
                                              the route and later stages took 26 ps from that enable
LLR port skew 50.55 ps against 50 ps          port registers held within 20 ps of their mean clock
                                              arrival (was 30 ps)
============================================  ==========================================================

First attempt: LLR registers away from their pins
-------------------------------------------------

With the four fixes (commit ``58f75f7``), placement left the densest
10 um window of the spine at 48% (63% at a density of 0.6)::

    core 225904 um2 macros+halo 181116 free 44788 cells 8216 util 0.183
    window 21,11 (x210 y110 um): 0.48
    window 36,13 (x360 y130 um): 0.47

The stages to the last repair round before the route then gave::

    stage        setup (ps)            hold (ps)
    cts          +5.0                  +9.4     4,284 hold buffers
    grt          -72.4 (TNS -493.4)    -70.3    no overflow
    grt_full     -36.8 (TNS -131.1)    -44.6    shift-mode repair +5.4 ps
    grt_final    -31.4 (TNS -54.8)     +1.0     313 SLVT of 76,983 (0.41%)

and the worst setup path was new: an LLR output, ``u_merge/llr_tdata[12]``
to its port, 583 ps from the register's clock pin to the pin, through
buffers in the channels between the south tiles::

    u_merge/wire36424   BUFx12_ASAP7_75t_SL   at 649.9, 5.1 um
    u_merge/wire28436   BUFx24_ASAP7_75t_SL   at 495.0, 5.1 um
    u_merge/place17717  BUFx6f_ASAP7_75t_SL   at 363.0, 104.2 um   slew 470 ps at A
    llr_tdata[12] pin                         at 363.0, 0.0 um

The placement stage moves each LLR port's buffer to the spine's south
edge above its pin and the inverter and register behind it, two cells
deep. The repair that timing-driven placement keeps had put buffers
between the inverter and the register, so for 85 of the 146 ports the
register stayed where the placer left it, and at the lower density the
placer had put some of the merge's output registers in the south
channels (``llr_tdata[12]`` at 648.7, 8.9 um). In run top_route_08 these
registers had stayed in the spine (``llr_tdata[12]`` at 453.3, 131.8 um).

The picture ``top_route_09_density.png`` is the placement density map of
the second attempt's placed database (``make top-place``, the report
stage's heat map): the spine's centre is filled evenly, and no 10 um
window holds more than 48% of cell area.

A first repair in the stage before the full global route moved those
registers beside their inverters. It found 65 to move and 20 behind
buffers with other loads, and hung the moved registers on the clock net
of the nearest port register behind the same gate, one leaf net for most
of them. That stage was stopped and the repair taken out again. The
placement stage now follows the chain to the register and removes the
buffers between the register and the inverter (commit ``34079b1``). After
it, all 146 registers stood at the spine's south edge and placement
timing read -0.8 ps at SS (-151.6 ps before, on the LLR outputs).

Second attempt
--------------

From the new placement::

    stage        time     setup (ps)            hold (ps)
    place        356 s    -0.8                  -23.0 (ideal clocks)
    cts          555 s    -14.9 (TNS -33.9)     +9.8     6,513 hold buffers
    balance      397 s    -96.5                 -131.8   first route, before repair
    grt          stopped  -38.1 after setup repair, at u_merge/u_out_gate/u_icg/ENA

In the global-route stage, slew repair found 1,361 violations (2,235
buffers) and the scan links took 1,617 delay cells, as in the first
attempt. Hold repair then found 4,325 endpoints under the margin (1,784
in the first attempt), from -119.5 ps (TNS -61,308 ps) at the tiles' RE
inputs, and after 3,440 iterations still read -75.4 ps at
``u_tile[0]/re_data[236]`` with TNS near -14,400 ps, almost unchanged over
its last 600 iterations::

     2980 |   1 |  84 |   0 | +0.2% | -75.426 | -14464.369 | u_tile[0]/re_data[236]
     3380 |   1 | 146 |   0 | +0.2% | -75.426 | -14447.564 | u_tile[0]/re_data[236]

The stage was stopped there, 2 h 5 min after it started, so this attempt
has no global-routed database. On the balanced database (estimated wires,
FF) the worst hold path runs from a register of the dealer's first stage
to tile 0, and the two clocks part at the tree's root::

    u_dealer/re_data[236]/CLK   608.4 ps   behind the dealer's stage 0 gate clone 1 and 4 delay cells
    u_tile[0]/core_clk          674.8 ps   behind 3 repeaters and 8 macro delay and alignment cells
    library hold time           104.5 ps   the tile view's
    slack                      -115.4 ps

Tile 0's clock pin carries eight BUFx24 delay and alignment stages (about
128 ps), while the dealer's gated registers that feed it are clocked 66 ps
before the pin. The stage logs show where the stages came from. At the
clock tree the tiles' registers arrived 41 ps before the spine's ungated
registers, and every tile's pin got one to three stages. On the balance
stage's first global route ``u_tile[1]/core_clk`` came out the latest pin
by 114 to 159 ps, and that stage delays every other tile's pin up to the
latest one::

    u_tile\[0\]/core_clk: 114.0 ps ahead of the latest, 4 delay stages
    u_tile\[6\]/core_clk: 159.3 ps ahead of the latest, 6 delay stages
    early irc_tile clock pins delayed: 11 of 12, latest 1179.9 ps
    ungated registers at 1296.8 ps, irc_tile registers at 1424.1 ps (pins plus 260.3 ps)

So the tiles' registers ended 127 ps after the spine's ungated registers,
and every path from the spine into a tile lost that much hold. The
balance stage has to align each tile's pin with the spine's registers
rather than with the latest tile, and the cause of tile 1's late pin on
the route has to be found. The clock tree of this attempt also differs
from the first attempt's in other ways: 45 of 141 late clock gates were
moved up the tree (1 of 139 before), and hold repair at the clock tree
inserted 6,513 buffers (4,284 before).

Balance stage aligned with the spine's registers
------------------------------------------------

The balance stage now aligns each tile's clock pin with the ungated
registers' mean less the tile's insertion delay (260.3 ps), adding BUFx24
stages ahead of early pins and removing the clock-tree stage's delay
stages ahead of late ones (commit ``a169baa``). Run again on the second
attempt's clock tree::

    u_tile\[1\]/core_clk at 1179.9 ps, target 1036.5 ps, -4 delay stages
    u_tile\[6\]/core_clk at 1020.6 ps, target 1036.5 ps, +1 delay stages
    ungated registers at 1296.8 ps, tiles' registers at 1300.8 ps (mean pin plus 260.3 ps)

The tiles' registers now arrive 4.0 ps after the spine's, against 127.3 ps
before. On the global-route stage's first route and the port budgets read
from it, hold read -54.5 ps before any repair, against -91.2 ps in the
first attempt at the same point, and setup -66.4 ps. That stage was still
repairing when this record was written, and its result was not read.

Not run
-------

The global route's repair on the realigned tree and the stages after it,
the detailed route, the final stages and a sign-off run. The misses of run top_signoff_06 stay in
``signoff/pending``, and no figure of this run replaces them.
