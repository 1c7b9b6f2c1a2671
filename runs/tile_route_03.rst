Tile routing 3
==============

The tile with three changes to the flow, from placement to GDS and views
(commit a02ef60; RTL of commit bff9964):

* Placement: ``repair_tie_fanout`` gives each constant pin its own tie cell
  (1,373 TIEHIx1 and 648 TIELOx1 in place of six ties, one of which drove
  447 pins), and the stitching puts a BUFx4 on each of the eight scan ports.
* Clock tree: after the tree, each clock gate whose registers arrive, on
  average, more than 10 ps ahead of the ungated registers' mean (SS,
  placement parasitics) gets BUFx4 stages ahead of its clock pin: 11 of 77
  gates, 10.2 to 28.0 ps early, among them the solver's first gate
  (15.9 ps), which captured the Gram accumulation that missed by 18 ps in
  run tile_route_02.
* Nothing else: routing settings, margins and thread count as in run
  tile_route_02.

Figures at SS for setup and FF for hold, on estimated parasitics::

    stage          setup WNS   TNS      hold     note
    clock tree     -1.0 ps     -1.0 ps  +8.1 ps  (run tile_route_02: -20.9)
    global route   -5.8 ps     -5.8 ps  +8.8 ps  (run tile_route_02: -43.3), 391 hold buffers, no overflow

Detailed route on 14 threads in 2 h 28 min (8,910 s) and 24.6 GB, while
other runs shared the machine::

    0th optimization iteration   21839 violations
    1st                           3799
    2nd                           3195
    3rd                            145
    4th                             15
    later passes                  3, 2, 2
    last pass                        0
    Total wire length = 270615 um
    Total number of vias = 686771

The repair stage found no open clock pin and placed 62,857 fillers and
decaps; the final stage wrote the database, netlists and OpenRCX parasitics,
KLayout streamed the GDS, and the views were written one corner a session.

![irc_tile routed (run tile_route_03)](tile_route_03.png)

Repair of the constant drivers on the routed tile
-------------------------------------------------

Run tile_signoff_02 left slew on 1,317 multiplier inputs behind 13
inverters and buffers whose input is a tie cell. Two more repair stages were
tried on this routed database, with only those 13 replaced by tie cells and
one new tie beside each of their 1,304 other loads (a site clear on each
side, every routed cell locked during legalization), instead of rebuilding
all 3,325 ties as the earlier attempts had. Both stopped in the first pass
of detailed routing on DRT-1231, a pin without access point, on flop pins
whose nets had not been touched and with no new cell beside them:
``u_queue/g_entry[2].value[2]$_DFF_P_/SE`` after 51 minutes on 5 threads
(the same pin as both earlier attempts), and, with that net's wires taken
off and routed again, ``u_combiner/u_factor_bank/g_bank[0].g_pair[16].pair_q[18]$_DFF_P_/D``
after 44 minutes on 4 threads. Each pin costs a detailed-routing pass of
about 45 minutes to find, so the repair was stopped; the stage was left as
it was, and the replacement stays in the place stage, to be routed with the
next full run of the tile.
