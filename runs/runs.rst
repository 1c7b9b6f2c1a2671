Runs
====

Each row is one run of the flow at the named commit's inputs. Timing is at
SS with 5% derates and 30 ps of setup uncertainty, and hold at FF with 10 ps,
both with ideal clocks and estimated wires until the clock tree exists, and
with propagated clocks after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - tile_place_01
     - irc_tile
     - placement
     - -32.7
     - -307
     - -6.8
     - none (trial)
     - not run
     - 59,009, 8,098 um2
   * - tile_synth_adder_cells
     - irc_tile
     - placement
     - -909.5
     - -181,251
     - not read
     - not run
     - not run
     - 50,376, 6,751 um2
   * - tile_place_02
     - irc_tile
     - placement
     - -15.1
     - -62.8
     - -6.0
     - not run
     - not run
     - 58,979, 8,081 um2
   * - top_place_01
     - irc_top
     - placement
     - -201.7
     - -23,631
     - +13.9
     - none
     - not run
     - 54,328, 8,022 um2 (spine)
   * - top_place_02
     - irc_top
     - placement
     - -181.9
     - -1,900
     - +14.4
     - none
     - not run
     - 53,713, 8,010 um2 (spine)
   * - top_place_03
     - irc_top
     - placement
     - -137.9
     - -328.5
     - +14.2
     - none
     - not run
     - 54,683, 8,138 um2 (spine)
   * - tile_cts_01, first
     - irc_tile
     - clock tree
     - -20.7
     - -542
     - +18.5
     - not run
     - not run
     - 70,075 cells, +8.9% area (10,153 hold buffers)
   * - tile_cts_01, second
     - irc_tile
     - clock tree
     - -20.9
     - -85
     - +9.3
     - not run
     - not run
     - 64,558 cells, +4.1% area (3,576 hold buffers)
   * - tile_grt_01
     - irc_tile
     - global route
     - -43.3
     - -410
     - +9.3
     - none
     - not run
     - M2 61.8%, M3 40.4%, M4 27.3%, M5 4.2%
   * - top_place_04
     - irc_top
     - placement
     - -223.0
     - -5,234
     - +1.9
     - none
     - not run
     - 54,802, 8,138 um2 (spine)
   * - top_cts_01
     - irc_top
     - clock tree, then global route (stopped)
     - -54.1 (tree), -385.1 (global route)
     - -100.5 (tree)
     - -103.9 (tree), -317.1 (global route)
     - none
     - not run
     - latency about 1,006 ps at SS
   * - tile_route_01
     - irc_tile
     - detailed route (database lost in fill)
     - not read
     - not read
     - not read
     - none
     - 0 (router)
     - 269,290 um of wire, 679,711 vias
   * - top_place_05, first
     - irc_top
     - placement
     - -199.5
     - -1,256
     - +1.7
     - none
     - not run
     - 54,934, 8,151 um2 (spine)
   * - top_place_05, second
     - irc_top
     - placement
     - -1.1
     - -1.1
     - +1.7
     - none
     - not run
     - 54,861, 8,145 um2 (spine)
   * - tile_route_02
     - irc_tile
     - detailed route, GDS, views
     - -18.0 (extracted)
     - -64.7
     - +5.1
     - none
     - 0 (router)
     - 64,981 cells, 269,520 um of wire, 679,685 vias
   * - tile_signoff_01
     - irc_tile
     - full sign-off run
     - -18.0
     - -64.7
     - +5.1
     - none
     - 0 (drc, routing and lvs pass)
     - 64,981 cells, 60.8%, 20.3 mW, IR 0.19%
   * - tile_route_03
     - irc_tile
     - detailed route, GDS, views
     - -5.8 (global route)
     - -5.8
     - +8.8
     - none
     - 0 (router)
     - 67,500 cells, 270,615 um of wire, 686,771 vias
   * - tile_signoff_02
     - irc_tile
     - full sign-off run
     - +17.6
     - 0
     - +7.7
     - none
     - 0 (drc, routing and lvs pass)
     - 67,500 cells, 61.7%, 20.4 mW, IR 0.19%
   * - top_route_01
     - irc_top
     - global route (third attempt; the first crashed, the second stopped on GRT-0229)
     - -87.8 (global route)
     - -3,686
     - -157.5
     - none
     - not run
     - 55,771 cells placed; 10,679 scan-link delay cells
   * - top_signoff_01
     - irc_top
     - full sign-off run, drc unfinished (102 of 490 windows), no verdict
     - -103.3
     - -16,150
     - -127.8 (FF); -172.1 (SS)
     - none
     - 0 (router); drc unfinished
     - 893,911 placed cells over both levels
   * - top_grt_02
     - irc_top
     - global route, trial of gate sizing and cloning (no database: the stage stopped on its edited script)
     - -69.6 (global route; -82.2 before repair)
     - -3,230
     - -93.3 (-99.1 before repair)
     - none
     - not run
     - 56,079 cells placed; 130 clock gates
   * - top_ir_01
     - irc_top
     - trial: power grid rebuilt on a copy of the routed top of run top_route_01, ``--only ir``
     - not read
     - not read
     - not read
     - not read
     - not run
     - IR VDD 1.00%, VSS 1.30%
   * - top_grt_03
     - irc_top
     - global route
     - -54.3 (global route; -86.4 before repair)
     - -1,572
     - -63.3 (-78.8 before repair)
     - none
     - not run
     - 56,379 cells placed; 134 clock gates
   * - top_grt_04
     - irc_top
     - clock tree (trial of the tree fixes; global route cut off by a machine shutdown, databases lost)
     - -38.6 (clock tree)
     - not read
     - +9.0 (clock tree)
     - not reached
     - not run
     - 5,720 hold buffers (run top_grt_03: 7,359)

   * - tile_route_04
     - irc_tile
     - GDS and views, from an empty build folder
     - -21.5 (global route)
     - -322
     - +10.0 (global route)
     - none
     - 0 (router)
     - 68,476 cells at global route
   * - tile_signoff_03
     - irc_tile
     - full sign-off run: SIGNOFF PASS
     - +19.0
     - 0
     - +2.8
     - none
     - 0 (drc, routing and lvs pass)
     - 20.3 mW, IR 0.20%
   * - tile_route_05
     - irc_tile
     - GDS and views, from an empty build folder, same flow as tile_route_04
     - -21.5 (global route)
     - -322
     - +10.0 (global route)
     - none
     - 0 (router)
     - as tile_route_04
   * - tile_signoff_04
     - irc_tile
     - full sign-off run on the tile of tile_route_05: SIGNOFF PASS
     - +19.0
     - 0
     - +2.8
     - none
     - 0 (drc, routing and lvs pass)
     - 20.3 mW, IR 0.20%
   * - top_grt_05
     - irc_top
     - global route (tile views of the tile's clock-tree stage)
     - -54.6 (global route; -60.6 before repair)
     - -399
     - -120.7 (-118.4 before repair)
     - none
     - not run
     - 56,352 cells placed; 143 clock gates; 159 SLVT cells (0.22%)
   * - top_grt_05, clock nets on M6-M7
     - irc_top
     - trial of the global-route stage, stopped after the first global route
     - -102.0 (first global route)
     - not read
     - -117.1
     - none
     - not run
     - clock layers reverted to M4-M7

   * - top_grt_06
     - irc_top
     - trial of clock balancing on the route's parasitics, stopped on EST-0104 before repair
     - -62.5 (second global route)
     - not read
     - -106.3 (second global route)
     - none
     - not run
     - 62 gates moved up, 60 buffers removed
   * - top_grt_07, three full routes
     - irc_top
     - global route (routed tile's views; second repair round and third full route), then the incremental round
     - -52.4 at the third route; -21.3 after the incremental round
     - -35.9 (incremental round)
     - -20.7 at the third route; +5.0 after the incremental round
     - none
     - not run
     - 70,016 cells; 217 SLVT cells (0.31%)
   * - top_grt_07, ungated leaves balanced
     - irc_top
     - trial of the balance stage, stopped after its database was routed again
     - -79.8 (route after the stage)
     - not read
     - -52.3
     - none
     - not run
     - 4 leaves moved up, 21 delayed; not in the flow
   * - top_grt_07
     - irc_top
     - global route and incremental repair round (routed tile's views)
     - -14.7 (-67.1 at the first route)
     - -17.3
     - +3.6 (-51.1 at the first route)
     - none
     - not run
     - 69,137 cells; 132 clock gates; 215 SLVT cells (0.31%)
   * - top_grt_07, RE port buffers under their pins
     - irc_top
     - trial of the place stage, stopped after the clock-tree stage
     - -222.3 (clock tree; -7.8 before hold repair)
     - -438.0
     - +9.9
     - not run
     - not run
     - 6,993 hold buffers in the tree stage; not in the flow
   * - top_route_02
     - irc_top
     - detailed route of run top_grt_05's global route, unfinished
     - -54.6 (global route)
     - -399 (global route)
     - -120.7 (global route)
     - none
     - 1 router violation (M4 short) from the 13th pass on; stopped at the 17th, no database written
     - 72,933 cells before fill
   * - top_cts_02
     - irc_top
     - trial of an RTL change (output registers enabled by llr_tready), stopped after the clock-tree stage
     - -202.7 (clock tree)
     - -3,928.7
     - +7.7
     - not run
     - not run
     - 5,341 hold buffers in the tree stage; not in the design
   * - top_route_03
     - irc_top
     - detailed route of run top_grt_07's global route, then Vt-swap repair on the extracted wires
     - 0.0 (-76.1 before the repair)
     - 0.0 (-3,462.2 before)
     - -37.6
     - none
     - 0 router violations after 15 passes (2 h 58 min)
     - 69,137 cells before fill; 419 SLVT (0.61%); 487 slew and capacitance lines
   * - top_signoff_02
     - irc_top
     - full sign-off run on run top_route_03's final database; every check but drc reported
     - setup met (sign-off)
     - 0
     - -37.6 (FF)
     - none
     - drc still running when recorded; routing and LVS pass
     - 486 slew pins at SS; port skew one register; clock slew 208 pins; crossings one scan link
   * - top_signoff_03
     - irc_top
     - full sign-off run, drc included, on the same database as top_signoff_02: SIGNOFF FAIL
     - setup met (sign-off)
     - 0
     - -37.6 (FF)
     - none
     - drc passes (490 of 2,450 windows, nothing beyond a stock block's rule classes); routing and LVS pass
     - as top_signoff_02; record missing (run without --record)
   * - top_repair_01
     - irc_top
     - repair on run top_route_03's extracted wires, touched nets routed alone; stopped in the router's first pass
     - -56.5 (estimated, after the repair)
     - not read
     - +5.0 (estimated)
     - none (2,105 nets rerouted globally)
     - 1,230,660 router violations at 20% of the first pass
     - 376 slew buffers, 724 hold buffers, 5 scan links, 1 clock pin
   * - top_cts_03
     - irc_top
     - clock tree with sink clusters of 12 and 30 um (trial, not in the flow)
     - -0.2 (estimated)
     - -0.2
     - +8.4 (estimated)
     - not run
     - not run
     - 362 leaf nets, widest 297.1 um
   * - top_route_04
     - irc_top
     - repair stage on run top_route_03's routed top, every signal net routed again (2 h 29 min), then Vt swaps and the final stage
     - -116.8 after the swaps (-295.2 after the second route)
     - -120.4 (-16,104.9 before the swaps)
     - -20.5
     - none
     - 1 router violation left at the cap of 20 passes
     - 376 slew and 724 hold buffers; 453 SLVT (0.64%)
   * - top_signoff_04
     - irc_top
     - full sign-off run with --record on run top_route_04's final database; stopped by the machine's shutdown
     - not read
     - not read
     - not read
     - not read
     - not read
     - crossings passes; nothing else read, no row recorded
   * - top_cts_04
     - irc_top
     - placement and clock tree against the tile's clock-tree views (trial): leaf split, port register move, tile alignment tried
     - -30.7 (estimated)
     - -94.4
     - +8.8 (estimated)
     - not run
     - not run
     - 228 leaf buffers, 41 repeaters; widest leaf 40.0 um; 0 clock pins over 60 ps; flat skew 238.8 ps (estimated)
   * - top_grt_08
     - irc_top
     - placement to the incremental repair round, against the views of tile_route_05
     - +1.3
     - 0
     - -25.3 (one input port; 50 ps uncertainty at the registers fed by the tiles)
     - none
     - not run
     - 73,400 cells; 330 SLVT (0.45%); 1,886 hold buffers in the last round
   * - top_route_05
     - irc_top
     - detailed route of top_grt_08 (10 threads), stopped with the build machine during its 10th pass
     - not read
     - not read
     - not read
     - not read
     - 1,072 router violations after the 9th pass (47,694 after the first; run top_route_03: 102 after the 6th)
     - not read
   * - top_grt_09
     - irc_top
     - placement to the incremental repair round, rebuilt from an empty folder against the views of the rebuilt tile
     - +1.3
     - 0
     - -25.3 (the input port of top_grt_08)
     - none
     - not run
     - 73,400 cells; 330 SLVT (0.45%); the same as top_grt_08
   * - tile_signoff_05
     - irc_tile
     - full sign-off of the rebuilt tile (``--record``)
     - +19.0
     - 0
     - +2.8
     - none
     - drc passes (36 of 160 windows)
     - SIGNOFF PASS, the figures of tile_signoff_04
   * - top_route_06
     - irc_top
     - detailed route of top_grt_09 (14 threads), stopped with its build session during its 52nd pass
     - not read
     - not read
     - not read
     - not read
     - 2 router violations from the 32nd pass to the 51st, on three merge nets at the spine's centre (249 after the 15th)
     - not read
   * - top_route_07
     - irc_top
     - detailed route of top_grt_09 stopped after 33 passes (3 h 52 min), clean-up stage stopped, Vt swaps and final stage on the routed database
     - +4.1 (both corners, extracted; -63.0 before the swaps)
     - 0 (-4,277.7 before)
     - -39.5 (dealer into tile 11's RE inputs)
     - none
     - 2 router violations left (1 after the clean-up's 5th pass, not kept)
     - 116 Vt swaps, 10 gates to LVT, 26 cells slowed for hold; 446 SLVT (0.61%); 248 hold endpoints at FF
   * - top_signoff_05
     - irc_top
     - full sign-off run with --record on run top_route_07's final database: SIGNOFF FAIL
     - +4.8 (sign-off, SS)
     - 0
     - -39.5 (FF, 248 endpoints; TT -23.2; SS met)
     - none
     - drc passes (490 of 2,450 windows); routing and LVS fail on the router's short and spacing violation
     - 23 slew pins at SS; clock slew 7 pins; port skew, capacitance and crossings pass; 274.5 mW; top row recorded
   * - tile_route_06
     - irc_tile
     - synthesis to views, rebuilt from an empty folder (commit 82fbc66); views with ``scan_en`` free
     - -21.5 (global route)
     - -322.3 (global route)
     - +10.0 (global route)
     - none
     - 0 router violations (3,560 s, 10 threads)
     - the figures of tile_route_05
   * - tile_signoff_06
     - irc_tile
     - full sign-off of the rebuilt tile (``--record``), ``scan_en`` timed in shift mode
     - +19.0
     - 0
     - +2.8
     - none
     - drc, lvs, routing pass
     - SIGNOFF OPEN: size (61,885 synthesized cells against 36,000); shift setup +5,487.8 ps on 35,450 endpoints
   * - tile_repair_01
     - irc_tile
     - trial: hold repair on the routed tile of tile_route_06, touched nets routed over the kept wiring
     - -12.1 (flow SDC, extracted)
     - not read
     - +2.8 before, +12.0 after 580 hold cells (margin 12 ps)
     - none
     - 1,483,237 router violations at 90% of the first pass; stopped
     - 1,267 nets touched
   * - top_grt_10
     - irc_top
     - synthesis to the last repair round before the route, repaired spine (RTL of 939a8ed), tile views of tile_signoff_06, 50 ps hold uncertainty at the tiles' clock pins
     - -124.8 (merge output path and the skid gate's clone 4, from ``llr_tready``)
     - -340.9
     - -4.0 (tile inputs: none under 10 ps)
     - none
     - not run
     - 74,820 cells, 271 SLVT (0.36%); shift mode: ``scan_en`` chain 6.2 ns at SS, -633.6 ps at ``u_tile[11]/scan_en``
   * - top_route_08
     - irc_top
     - two stages after top_grt_10's last repair round (shift-mode ``scan_en`` repair, clock-gate enable delays, full route, incremental round), then detailed route (33 passes)
     - -16.3 (global route)
     - -102.7
     - -35.3 (two RE ports)
     - none
     - 19 (router, after pass 33)
     - 76,229 cells, 369 SLVT (0.48%); shift mode -36.5 at ``u_tile[11]/scan_en``
   * - top_signoff_06
     - irc_top
     - patch stage on top_route_08's routed database (AHB-Lite change of commit 98bdd6d), Vt swaps, final stage, full sign-off with --record: SIGNOFF FAIL
     - -11.7 (sign-off, SS; shift -27.1 at ``u_tile[11]/scan_en``)
     - -19.8 (3 endpoints)
     - -92.9 (FF, 13 endpoints, RE port registers)
     - none
     - 15 router violations in the inverter's window (routing, LVS, drc); equiv and rtl pass
     - design, bench, coverage, mutants, gatesim, power and ir failed on missing vectors and pass in separate runs; 274.8 mW; IR 1.29%; 2 slew pins; port skew 50.55 ps
   * - tile_signoff_07
     - irc_tile
     - full sign-off of the tile of tile_signoff_06 on the current RTL (``--record``)
     - +19.0
     - 0
     - +2.8
     - none
     - drc, lvs, routing pass
     - SIGNOFF OPEN: size; the figures of tile_signoff_06
   * - top_route_09
     - irc_top
     - new layout of the current RTL (RTL of 98bdd6d): placement density 0.45, port buffers, clock-gate enable margin 40 ps, port-skew target 20 ps; first attempt to the last repair round before the route, second (LLR registers beside their pins) stopped in the global route's hold repair
     - -31.4 (first attempt, global route, ``llr_tdata[12]``); second attempt -0.8 at placement, -38.1 at global route after setup repair
     - -54.8 (first attempt)
     - +1.0 (first attempt); second attempt -75.4 after 3,440 hold iterations (4,325 endpoints, tile inputs)
     - none
     - not run
     - first attempt 76,983 cells, 313 SLVT (0.41%); densest 10 um spine window 48% at placement (63% at 0.6)
   * - tile_signoff_08
     - irc_tile
     - full sign-off of the tile built from an empty folder on the flow of 2f90b1d (``signoff run signoff/irc_tile.toml -j 5 --record``)
     - +19.0
     - 0
     - +2.8
     - none
     - drc, lvs, routing pass
     - SIGNOFF OPEN: size (25 passed); the 15 recorded figures equal those of tile_signoff_06, so ``runs/signoff.csv`` did not change
   * - top_route_10
     - irc_top
     - both levels from an empty folder; attempt A (flow of 2f90b1d) to the last repair round before the route, which reproduced DRT-0222 and the 578.5 ps slew miss; attempt B (fixes ea00e20, fda612d) past the detailed route's guide processing, route not finished
     - -4.4 (attempt A, last round before the route); +1.6 (attempt B)
     - -4.4 (attempt A)
     - +3.6 (attempt A); +4.8 (attempt B), no slew miss
     - none
     - not run
     - attempt A 76,376 cells, 315 SLVT (0.41%); shift mode -126.3 at ``scan_en``
   * - top_route_11
     - irc_top
     - attempt B of top_route_10 on the flow of d9c4409: last repair round again, detailed route (8 passes, no violation), clean-up (nothing to do), Vt swaps, final stage and hand-off views
     - +1.6 (last round before the route); -54.1 on the extracted wires before the Vt swaps, +5.2 after (fresh session on the final database)
     - 0 after the Vt swaps
     - +4.8 (last round before the route); -6.1 after the Vt swaps
     - none
     - 0 router violations
     - 76,648 cells, 513 SLVT (0.67%); 1,280,559 um of wire
   * - top_signoff_07
     - irc_top
     - full sign-off of top_route_11's final top (``signoff run signoff/irc_top.toml -j 12 --record``), with no run of the tile's own on the machine: SIGNOFF FAIL
     - +5.2 (func, SS); shift -562.1 at ``u_tile[10]/scan_en``
     - -35,330 (shift, 238 endpoints)
     - -6.1 (FF, 24 endpoints in func mode)
     - none
     - drc, lvs, routing pass; failed only on pending rows under which nothing failed
     - power 30.95 mW and IR without the tiles' power, not used; port skew 81.0 ps
   * - tile_signoff_09
     - irc_tile
     - full sign-off of the tile of top_route_10 (``signoff run signoff/irc_tile.toml -j 14 --record``), ahead of the top's, as ``make signoff`` runs them
     - +19.0
     - 0
     - +2.8
     - none
     - drc, lvs, routing pass
     - SIGNOFF OPEN: size (25 passed); the figures of tile_signoff_06, 20.33 mW
   * - top_signoff_08
     - irc_top
     - full sign-off of top_route_11's final top after tile_signoff_09 (``signoff run signoff/irc_top.toml -j 14 --record``)
     - +5.2 (func, SS); shift -562.1 at ``u_tile[10]/scan_en``
     - -35,330 (shift, 238 endpoints)
     - -6.1 (FF, 24 endpoints in func mode, 34 in shift mode)
     - none
     - drc (490 of 2,450 windows), lvs, routing pass
     - SIGNOFF OPEN: size, slack, clocks, levels (25 passed); 275 mW; IR 1.29%; port skew 81.0 ps
   * - top_signoff_09
     - irc_top
     - sign-off of top_route_11's top after the shift-mode Vt swaps (f334f3a), stopped after 15 minutes: the pending row for setup, read at the run's start, no longer matched a miss
     - not read
     - not read
     - not read
     - none
     - not run
     - stopped; no verdict
   * - top_signoff_10
     - irc_top
     - full sign-off of top_route_11's top after the shift-mode Vt swaps (``signoff run signoff/irc_top.toml -j 13 --record``), after tile_signoff_09
     - +5.2 (func, SS); shift +324.8
     - 0
     - -6.1 (FF, 24 endpoints in func mode, 34 in shift mode)
     - none
     - drc (490 of 2,450 windows), lvs, routing pass
     - SIGNOFF OPEN: size, slack (hold), clocks, levels (25 passed); 275 mW; IR 1.29%; port skew 81.0 ps; 614 SLVT (0.80%)
   * - top_route_12
     - irc_top
     - top_route_11's top from its cleaned routed database: clock moves at the port registers (``make top-clock-eco``, four attempts; attempt 4 kept), Vt swaps, final stage and hand-off views (trial of the stage, not the default flow)
     - -54.0 on the extracted wires before the Vt swaps, +5.0 after (the stage's report)
     - -3,208.3 before the Vt swaps
     - -17.0 before the Vt swaps (-8.3 on the cleaned database)
     - none
     - 0 router violations after the moves (passes 179, 9, 4, 0)
     - 14 clock moves, 7 scan-link delay cells, 40 nets routed again; port registers' spread +48.6 ps at SS in the flow's session
   * - top_signoff_11
     - irc_top
     - full sign-off of top_route_12's trial top (``signoff run signoff/irc_top.toml -j 13 --record``), after tile_signoff_09, with the port-skew row taken out: SIGNOFF FAIL on clocks
     - +5.1 (func, SS); shift +321.2
     - 0
     - -17.0 (FF, 59 endpoints in func mode, 68 in shift mode); -7.9 at TT
     - none
     - drc (3,835 s), lvs, routing pass
     - port skew 57.0 ps at SS and 50.3 ps at TT (FF passes), from 81.0, 68.4 and 60.0; 275.1 mW; IR 1.29%; not the README's top
   * - tile_signoff_10
     - irc_tile
     - full sign-off of the tile of top_route_13, built from an empty folder (``signoff run signoff/irc_tile.toml -j 5 --record``)
     - +19.0
     - 0
     - +2.8
     - none
     - drc, lvs, routing pass
     - SIGNOFF OPEN: size (25 passed); the figures of tile_signoff_06, 20.33 mW
   * - top_route_13
     - irc_top
     - both levels from an empty folder on the flow of 4903488 (every stage to the clean-up gives top_route_10's and top_route_11's figures), then the clock moves measured against the clock's mean (``make top-clock-eco``), Vt swaps and final stage with ``TOP_ECO_SOURCE=clocked`` (trial of the stage)
     - +1.6 (grt_final); -54.0 after the moves, before the Vt swaps
     - -3,215.4 before the Vt swaps
     - -8.3 before the Vt swaps
     - none
     - 0 router violations after the route (8 passes) and after the moves (passes 139, 5, 1, 0)
     - 10 clock moves, 4 scan-link delay cells; port registers' spread +47.6 ps at SS in the flow's session; 610 SLVT (0.80%)
   * - top_signoff_12
     - irc_top
     - sign-off of top_route_13's trial top, timing group only (``signoff run signoff/irc_top.toml --only timing -j 13 --out build/signoff_timing``), after tile_signoff_10
     - met in both modes at every corner
     - 0
     - -6.1 (FF, 18 endpoints in func mode, 27 in shift mode); TT and SS pass
     - none
     - not run
     - SIGNOFF FAIL on clocks only through the port-skew pending row, under which nothing failed: port skew 39.6 ps at SS, 29.5 at TT, 28.3 at FF (limit 50); slack open on hold

Records: "Model check: covariance resolution", "Tile synthesis with adder
cells", "Tile placement 1", "Tile placement 2", "Top placement 1", "Top placement 2", "Top placement 3", "Tile clock tree 1", "Top placement 4", "Top clock tree 1", "Tile routing 1", "Top placement 5", "Tile routing 2", "Tile sign-off 1", "Tile routing 3", "Tile sign-off 2", "Top global route 1", "Top global route 2 (trial of the clock-gate stage)", "Top sign-off 1", "Top IR drop 1 (trial of the power grid)", "Top global
route 3", "Top global route 4 (trial of the clock-tree fixes)", "Tile routing 4",
"Tile sign-off 3", "Top global route 5", "Top global route 6 (trial of clock
balancing on the route's parasitics)", "Top global route 7", "Top routing 2
(global route of run top_grt_05, unfinished)", "Top clock tree 2: output
registers enabled by llr_tready", "Top routing 3", "Top sign-off 2", "Top
sign-off 3", "Top repair 1: touched nets routed alone (stopped)", "Top clock tree 3:
smaller sink clusters (trial)", "Top routing 4: repair and a second full detailed
route", "Top clock tree 4: leaf split, port register and tile alignment (trial)", "Tile routing 5", "Top global route 8", "Top global route 9: rebuild and clock arrivals", "Top routing 6", "Top
routing 7", "Top sign-off 5", "Tile sign-off 6", "Tile repair 1: hold cells routed over the kept wiring (trial)", "Top global route 10: the repaired spine to the last repair round", "Top routing 8", "Top sign-off 6", "Top routing 9", "Top routing 10: the flow from an empty folder", "Top routing 11: the detailed route and final stages of the current flow", "Top sign-off 7: the top of run top_route_11", "Top routing 12: clock moves at the port registers on the routed top", "Top routing 13: both levels from an empty folder, and the clock moves against the clock's mean" (with run top_signoff_12).
