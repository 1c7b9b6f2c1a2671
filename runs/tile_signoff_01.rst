Tile sign-off 1
===============

The first full ``signoff run signoff/irc_tile.toml`` (-j 10), on the routed
tile of run tile_route_02 (commit c5feca5), in 34 minutes::

    SIGNOFF FAIL irc_tile (not signed off): 23 passed; failed: gatesim, slack, electrical, record;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill, decap, taps)
     - 64,981
   * - utilization
     - 60.8%
   * - setup slack, func, SS
     - -18.0 ps (7 of 14,086 endpoints)
   * - hold slack
     - +5.1 ps
   * - clock latency, skew, port skew
     - 274 ps, 55 ps, 9.4 ps
   * - clock slew at TT
     - 43.2 ps (limit 60)
   * - power (workload run, TT)
     - 20.3 mW, of which 2.6 mW clock and 0.04 mW leakage
   * - static IR drop
     - 0.19% (1.3 mV), limit 1% at the tile
   * - wire
     - 269,520 um

Passed: lock, design, bench, coverage, mutants, rtl, equiv, structure, size,
crossings, placement, grid, routing, drc, lvs (ASAP7 has no LVS deck: the
GDS's metal and vias were traced to the cells' pins), parasitics, corners,
clocks, sdc, constrained, exceptions, power and ir.

Failed, each now a row of ``signoff/pending``:

* gatesim, 0 of 20: the top bench runs the spine as RTL, and its assertions
  in ``irc_factor_bcast`` and ``irc_chol_inv`` fired at the first clock
  edge from random and all-ones starts, before the reset had acted. The
  checks are now armed by the reset (commit bff9964), and
  ``signoff run signoff/irc_tile.toml --only gatesim`` on that RTL passes 20
  of 20 (synthesized and final netlists, every run from three random starts
  and all ones).
* slack: ``setup/func/SS`` -18.0 ps on the solver's Gram accumulation.
* electrical: 3,206 to 3,360 pins over the 0.32 ns slew limit at each
  corner, worst 4.38 ns at SS, behind a single TIEHIx1 that drives 447
  multiplier inputs in ``u_gram_mult2``; the flow has no
  ``repair_tie_fanout`` yet. And four scan ports reach flops with no buffer,
  since the tile's stitching, unlike the top's, adds none.
* record: ``runs/signoff.csv`` has no row yet.
