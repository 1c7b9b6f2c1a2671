Top routing 7
=============

Detailed route of the global-routed top of run top_grt_09
(``build/top/grt_repaired.odb``) on fourteen threads with the router
stopped after its 33rd pass (flow of commit 7c124c3), then the Vt-swap
and final stages and run top_signoff_05.

Detailed route
--------------

The passes repeat run top_route_06's counts exactly, from 47,694
violations after pass 0 to 2 after passes 32 and 33. The route took
13,921 s (3 h 52 min, 24.9 GB at the peak); a CI run and short timing
sessions shared the machine with its later passes, which mostly run on
one thread. The two violations left are run top_route_06's::

    violation type: Short
        srcs: net:u_merge/_00372_ net:u_merge/_05887_
        bbox = (527.3230, 111.0780) - (527.4230, 111.0960) on Layer M2
    violation type: Metal Spacing
        srcs: net:VDD net:u_merge/net12050
        bbox = (527.8170, 111.2230) - (527.8320, 111.2240) on Layer M3

Clean-up stage
--------------

The clean-up stage ran in its first form, whose route had no pass limit.
Its first round took the wires off the three signal nets named above and
routed them again. Its first pass runs over the whole top (about ten
minutes)::

    pass        0    1    2    3    4    5 to 35
    violations  64   16   11   5    5    1

It was stopped after its 35th pass, 49 minutes in, with the one
violation left, so that the sign-off run could start this session. Each
round's route now stops after its tenth pass, so that a stuck round
hands its violations to the next, wider one; that form has not run. The
Vt-swap stage therefore read the detailed route's database
(``make top-final TOP_ECO_SOURCE=routed``), and the final top keeps the
router's two violations.

Vt swaps on the extracted wires
-------------------------------

::

    extracted, before        tns max -4277.7   worst slack max -63.0   worst slack min -39.5
    clock gates to LVT       10 (the dealer's stage-0 gate and a clone, two of the
                             inverter's, six of the merge's output and skid gates)
    [INFO RSZ-0051] Resized 116 instances: 0 up, 0 up match, 0 down, 116 VT
    SLVT cells: 446 of 73400 (0.61%)
    hold round 1: 366 endpoints under 5.0 ps, 26 cells to RVT
    hold round 2: 356 endpoints under 5.0 ps, 0 cells to RVT

The stage took 225 s and the final stage 68 s before the GDS merge. The
stage's own last lines read ``worst slack max -1389.4`` after the hold
swaps, although its path report in the same session shows no setup
path under +5.0 ps. A new session on the final database and its SPEF,
both corners loaded as in the stage, reads setup +4.1 ps with TNS 0 and
hold -39.5 ps, so the stage's closing summary is stale after
``replace_cell`` and is not used; the sign-off figures are in run
top_signoff_05.

Hold at the tiles' RE inputs
----------------------------

At FF alone, 248 endpoints miss hold on the final top: 219 of tile 11's
``re_data`` pins and 8 of its ``re_desc`` pins, 11 of tile 1's
``re_data`` pins, and 10 spine registers (5 in the sequencer, 3 in the
merge, one each in the reduction and the ingress). Only 3 are the
merge's, whose misses set the top's hold in run top_signoff_03. The
worst path is the dealer's RE register ``u_dealer/re_data[3055]`` into
``u_tile[11]/re_data[239]`` through one inverter. The same path at FF,
on the global route's estimated parasitics and on the extracted wires::

                               dealer register clock   tile 11 clock pin   slack
    global route (grt_repaired)   728.7 ps                687.9 ps          +13.2 ps
    routed, extracted             679.3 ps                687.5 ps          -39.5 ps

The dealer's stage-5 gated branch arrives 49 ps earlier on the extracted
wires, while the tile's clock pin stays where it was. The loss spreads
along the branch, most of it on the long wires: the net after the
trunk's long-wire buffer ``max_length20218`` reads 30.7 fF at global
route and 13.9 fF extracted, and its next stage 64.3 ps and 38.3 ps. The
global route's layer resistances and capacitances, from the platform's
setRC.tcl, overstate the clock's wires against the extraction rules, so
the branches with the longest wires are timed late before routing, and
the registers that they clock launch into the tiles earlier than the
repairs assumed. The tiles' inputs carry only the SDC's 10 ps of hold
uncertainty, where the registers fed by the tiles carry 50 ps.

Clock arrivals, global route against extraction
-----------------------------------------------

The late clock arrival at FF of every register and tile clock pin, on
the global route's estimate (``grt_repaired.odb``) and on the final
database's SPEF, FF alone::

                      count    mean    lowest   10%     median   90%     highest
    registers         10,685   -19.0   -58.2    -28.8   -17.8    -10.7   +2.9 ps
    tile clock pins   12       -20.6   -50.5    -48.3   -17.1    -0.4    +9.1 ps

    tile   0     1     2     3     4     5     6     7     8     9     10    11
    ps     -9.7  -15.1 -20.1 -17.3 -17.1 -23.5 -38.6 -15.6 -48.3 +9.1  -50.5 -0.4

By unit the registers moved by -23.4 ps on the mean in the dealer (to
-58.2), -27.6 in the sequencer, -18.2 in the ingress, -16.0 in the
inverter and -16.6 in the merge. Every stage before detailed routing
balances and repairs on the estimate, so the tree that it balanced is
not the tree that is routed. Tiles 8 and 10 come 50 ps earlier than
estimated and tile 11 as estimated, which is why tile 11's inputs,
behind dealer registers that came 49 ps earlier, miss hold and tile 8's
and tile 10's do not.

Port budgets, read again
------------------------

Run top_route_06 put the 36 ps by which two-corner sessions read the
port budgets' reference early at FF down to the latency of one pin.
Sessions on run top_grt_09's global-routed database show that it is the
choice of pin. The SDC's helper picks the register nearest the mean
arrival at every loaded corner, and no register is near it at both::

    corners loaded   reference register               ref. at SS   ref. at FF
    ss and ff        u_merge/g_column[2].desc_q[3]    1068.7 ps    710.3 ps
    ss alone         reset_stage[1]                   1064.9 ps    -
    ff alone         u_dealer/column[0]               -            746.3 ps

    re_tdata[401] into u_ingress/back_data[401], hold slack
    ss and ff        -13.4 ps at SS, -25.3 ps at FF
    ss alone         -17.2 ps
    ff alone         +10.6 ps

So the flow's sessions are 36 ps pessimistic at FF but 3.8 ps
optimistic at SS, and at SS the port needs its hold buffers anyway: the
capture register's late clock is 158 ps after the reference's early one
there, the derates of 5% on about 1.1 ns of insertion delay. A trial
that named one register for the -max budgets (nearest the mean at SS)
and another for the -min budgets (nearest it at FF) showed that OpenSTA
keeps one reference pin for each port's delays: the -min command's pin
replaced the -max one's, and the input setup paths read 33 ps worse at
SS. That trial is not in the flow, and the count of 2,042 hold buffers
behind the inputs is not a count of needless ones.


Clean-up stage with rounds of ten passes
----------------------------------------

After the sign-off run the stage ran again in its present form on the
same routed database::

    round 1, the 3 named nets      64, 16, 11, 5, 5, then 1 to pass 10
    round 2, 100 nets within 1 um  1,309, 438, 354, 306, 290, 234, 190, 180, 175, 147, 140
    round 3                        1,977 nets within 3 um; stopped at its start

Round 1 left one M2 short between ``u_merge/_00372_`` and ``net21485``.
Ripping up the nets around it in a window at 66% cell area made the
router's task larger, not smaller, so the stage does not clear this
hotspot, and it is not a default stage until the spine's centre holds
fewer cells.

Not run: a hold repair on the routed
top (the repair stage's reroute of the whole top lost setup in run
top_route_04), and a comparison of the two parasitic sources on signal
nets.
