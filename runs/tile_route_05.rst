Tile routing 5
==============

The build machine had been replaced again, so the tile was built from an
empty folder (``make tile-views``) on the flow of commit 91f59d3, whose
tile stages are those of run tile_route_04. Detailed routing ran on 10
threads, as before.

Every figure that the two runs share came out the same: global route at
setup -21.5 ps (TNS -322.3 ps) and hold +10.0 ps, and a detailed route
with no violation left. The detailed route took 50 minutes (3,002 s,
21.9 GB) against 2 h 21 min in run tile_route_04, on a faster machine.

The full sign-off run on this tile (run tile_signoff_04,
``signoff run signoff/irc_tile.toml -j 6 --record``) gave::

    SIGNOFF PASS irc_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

with the same 15 recorded figures as run tile_signoff_03 (setup +19.0 ps,
hold +2.8 ps, 20.3 mW), so ``runs/signoff.csv`` did not change. The scan
shift simulation passes on the tile's four chains (7,005 flops).
