Top global route 1
==================

The top from a new placement to global route, on the flow of commits
a02ef60 and c2b2cae, against the views of the routed tile of run
tile_route_02 (its pins and outline are those of run tile_route_03's tile).

Placement
---------

With one tie cell a constant pin (349 TIEHIx1 and 25 TIELOx1 in place of
seven ties, one of which drove 255 inputs in the inverter)::

    ss max: worst slack -5.3 ps, total negative slack -5.3 ps, 1 failing endpoints
    ff min: worst slack -2.3 ps, total negative slack -9.5 ps, 7 failing endpoints
    cells 55771 (flops 10691), cell area 8199.3 um2, taps 338.1 um2
    cells by Vt: {L 17430 (31.3%)} {R 38341 (68.7%)}
    global route: no overflow

Clock tree
----------

Six BUFx24, fixed on the spine's middle row from x = 3.1 to 486.5 um at
y = 121.8 um, carry ``core_clk`` from the west pin to the die's centre, and
the tree builder starts from the last of them: it reports the five trunk
nets as single-sink nets and leaves them alone, builds the tiles and the
85 clock gates into one tree and the 2,853 ungated registers into another,
and delays the latter by the tiles' insertion delay.

A first trial showed what the builder leaves: at SS the tiles' clock pins
spread from 595 to 673 ps and the gated registers arrived up to 110 ps ahead
of the ungated ones. The stage then delays 32 of the 85 gates by HB4 cells
ahead of their clock pins, and 10 of the 12 tiles' clock pins by BUFx24
stages at their drivers (23 to 65 ps ahead of the latest pin, 757.7 ps). In
an earlier form of the stage an HB4 at a tile's pin, legalized away from
it, gave a 303 ps slew at the pin, hence the strong buffers at the driver.

Arrivals after the stage, placement parasitics
(``scripts/clock_arrivals.tcl`` on the clock tree database)::

    ungated registers (2,853)       SS 1,061.4 ps   FF 609.9 ps   (mean)
    gated registers, mean by gate   SS 1,041 to 1,117 ps, FF 576 to 621 ps
    tiles' clock pins               SS 734 to 765 ps, FF 425 to 485 ps

With the tile's insertion delay of 274 to 306 ps at SS (its views), the
tiles' registers then arrive at about 1,010 to 1,070 ps, around the spine's.

After setup repair the stage ends at WNS -20.7 ps (TNS -33.9 ps). Hold
repair, with the scan enable free so that the shift paths are repaired too,
found 10,467 endpoints under the 10 ps margin, worst -141.4 ps, nearly all
scan links between flops of different branches, and stopped on the worst
one (RSZ-0064) after 286 buffers, at -122.9 ps.

Global route
------------

The first attempt ran an hour of extra iterations without clearing the
overflow: after each round the router took the tree builder's double
spacing off one more clock net and rerouted the whole top. A diagnostic
route with the rules taken off still left 512 tracks of horizontal
overflow in 362 gcells, all at the spine's centre (x = 340 to 460 um),
where the inverter, the dealer and the merge meet. With the rules off and
M2, M4 and M6 derated less (0.35, 0.1, 0.05 in place of 0.45, 0.2, 0.1),
the route converged after seven extra iterations::

    Layer   Resource   Demand   Usage   Overflow
    M2      1471614    405255   27.54%  0
    M3      1999642    445049   22.26%  0
    M4      1875447    633068   33.76%  0
    M5      1796785    213439   11.88%  0
    M6      3104129    383085   12.34%  0
    M7      5750364     57295    1.00%  0
    Total wirelength: 1369507 um

On global-route parasitics, before repair: setup -168.4 ps, hold -192.9 ps.
Setup repair stopped short (RSZ-0062). The 5,894 scan links under the hold
margin at FF (worst -164.3 ps) then got 10,679 HB4 cells at their SI pins,
which left 1,976 endpoints for hold repair. Hold repair ran 2,500 iterations
in 1 h 45 min, from WNS -192.9 ps and TNS -31.7 ns to WNS -67.0 ps and TNS
-2.6 ns (RSZ-0064), mostly on scan-enable pins of the dealer's registers at
the end.

The legalization that followed crashed OpenROAD (signal 11 in
``GlobalRouter::addDirtyNet``, called as ``detailed_placement`` moved
cells): the delay cells and their nets had been made by odb before
``global_route -start_incremental``, so the router did not know their nets.
No global-route database was written and the top was not routed.

A second attempt started the incremental route ahead of every repair and
stopped hold repair at 1,500 iterations. Its global route matched the first
(setup -168.4 ps, hold -192.9 ps before repair), but setup repair inside
the incremental mode stopped on GRT-0229 (vertical edge usage 65535 against
a limit of 3,400), with setup at -46 ps and about 260 iterations in.

The stage now repairs on the first route's parasitics without the
incremental mode and routes the whole top again after the repairs. That
run (commit 95211dc's stage; 97 minutes) went through: setup repair to
-26.4 ps, 10,680 delay cells on 5,894 scan links, and hold repair with
``-max_iterations 1500``, which ran 1,976 iterations, one for each endpoint
that missed, and stopped at WNS -139.6 ps and TNS -9.0 ns (RSZ-0064) after
234 buffers. The second global route converged after ten extra
iterations::

    Layer   Resource   Demand   Usage   Overflow
    M2      1471614    417837   28.39%  0
    M3      1999642    460717   23.04%  0
    M4      1875447    637110   33.97%  0
    M5      1796785    219389   12.21%  0
    M6      3104129    395791   12.75%  0
    M7      5750364     66366    1.15%  0

On its parasitics the top ends the stage at setup WNS -87.8 ps (TNS
-3,685.6 ps) and hold WNS -157.5 ps, and the global-route database is
written. Both are far from the margins at which detailed routing should
start; it was started all the same (below), to reach a full sign-off run. Hold repair's worst endpoints were a tile's LLR output into a merge
register behind its clock gate and scan-enable pins of the dealer's
registers, and setup repair ended on a clock gate's enable
(``u_merge/u_out_gate``).

Paths on the global-route database (OpenSTA on its global-route
parasitics, both corners, functional mode):

* Setup: 104 endpoints miss. 45 start at one multiplier register
  (``u_inverter/u_mult_b/p[14]``), whose BUFx5 drives a wire rerouted long
  by the second route (325 ps slew) into an INVx1 with nine loads; the rest
  are the dealer's data registers, the inverter's rounding and the merge's
  partial sums, and two clock-gate enables in the merge.
* Hold: over 1,000 endpoints miss at FF. The dealer's data registers (673,
  on SI and D) take data from the next dealer stage, whose gate's registers
  spread over 280 um and were clocked up to 200 ps apart; the ingress
  buffers (329) likewise; the merge's column registers (186) take the
  tiles' LLR outputs, but sit behind an ICGx1 driving its tree's root at a
  284 ps slew, so they were clocked at 1,332 ps at SS, against 690 ps at
  the tile's pin plus about 280 ps inside the tile.

These led to the clock-gate sizing and cloning of run top_grt_02.

Detailed route
--------------

The global-route database was detailed-routed as it stood, to take the top
through its first full sign-off run, on 10 threads (the tile's repairs and
a trial of the clock-tree stage shared the machine) in 4 h 59 min
(17,935 s) and 23.5 GB::

    0th optimization iteration   42194 violations
    1st, 2nd                     14113, 13680
    3rd to 10th                  3218, 1279, 762, 502, 264, 211, 207, 90
    11th to 18th (guides tiles)  53, 36, 30, 30, 28, 16, 16, 16
    19th to 21st (stubborn)      1, 1, 0
    Total wire length = 1274673 um
    Total number of vias = 1008935

The last violations sat at x = 398 to 410 um, y = 117 to 131 um in the
inverter, mostly M3 and M4 spacing to the power straps.

The final stage placed 166,909 fillers and decaps, wrote the database,
netlists and OpenRCX parasitics, and KLayout merged the tile's GDS (run
tile_route_03's) into the top's. The trunk's nets had their buffers' names
(``core_clk_trunk_0`` to ``_4``), which stopped Yosys reading the final
netlist in sign-off (equiv, rtl, structure and crossings) and made
OpenSTA read 49 of the SPEF's nodes as pins of the buffers (STA-1652). The
final stage now renames such nets (five here) and the trunk names its
nets apart; the final stage was run again with that.

![irc_top routed (run top_route_01)](top_route_01_routed.png)

The placed top with its clock tree (the spine's cells are too small to show
at this scale), and the spine's centre, x = 330 to 650 um, where the global
route overflowed with the tile's derating:

![irc_top after the clock tree (run top_route_01)](top_route_01.png)

![the spine's centre after the clock tree (run top_route_01)](top_route_01_centre.png)
