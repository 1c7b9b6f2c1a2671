Tile sign-off 2
===============

``signoff run signoff/irc_tile.toml --record -j 8`` on the routed tile of
run tile_route_03 (commit a02ef60, RTL of bff9964), in 38 minutes while
other runs shared the machine::

    SIGNOFF FAIL irc_tile (not signed off): 24 passed; failed: slack, electrical, record;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill, decap, taps)
     - 67,500 (2,021 tie cells among them)
   * - utilization
     - 61.7%
   * - setup slack, func, SS
     - +17.6 ps (run tile_signoff_01: -18.0 ps)
   * - hold slack
     - +7.7 ps at FF
   * - clock latency, skew, port skew
     - 283 ps, 44 ps, 27 ps
   * - clock slew at TT
     - 39.8 ps (limit 60)
   * - power (workload run, TT)
     - 20.4 mW, of which 2.6 mW clock and 0.04 mW leakage
   * - static IR drop
     - 0.19% (1.3 mV), limit 1% at the tile
   * - wire
     - 270,614 um, 686,779 vias, 0 DRC violations

What changed since run tile_signoff_01, and what it shows:

* slack passes: the solver's Gram accumulation, which missed by 18.0 ps,
  now has +17.6 ps, since its clock gate got a BUFx4 stage after the tree.
  The check still reports a failure, but only because the pending row for
  it was left over; the row is removed.
* port_buffers passes: each scan port has its buffer. Its pending row is
  removed.
* record: the run wrote its 15 figures to ``runs/signoff.csv``; the row
  that said there was none is removed.
* electrical still fails on slew: 1,338 pins over 0.32 ns at SS, worst
  1.841 ns (1.266 ns at TT, 1.005 ns at FF). The tie cells now drive one
  pin each, but 13 inverters and buffers whose input is a tie cell drive
  1,317 multiplier inputs, up to 123 each; neither ``repair_design`` nor
  ``repair_tie_fanout`` touches them. The pending row now says so. A
  repair stage on the routed database that replaced each of them by a tie
  cell and split those too (3,325 ties, placed with the routed cells
  locked) stopped twice in detailed routing on a flop's SE pin without
  access point (DRT-1231), the second time with a clear site on each side
  of every new tie. The replacement now follows placement instead; the
  tile has not been routed with it yet.

The other 24 checks pass, among them gatesim (20 of 20), drc, lvs (ASAP7
has no LVS deck: the GDS's metal and vias were traced to the cells' pins),
routing, equiv, crossings, clocks, power and ir.
