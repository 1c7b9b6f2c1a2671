Top placement 4
===============

The spine RTL of commit db87152 (stream inputs straight into flops, deal
decisions registered), placed against the timing views of the tile with its
clock tree, with the top's 32 scan chains stitched for the first time.

First attempt: chains straight to the tiles
--------------------------------------------

Chain 2t and 2t + 1 first ran from the west pins straight into tile t's
chains and back. The tile's timing view has no scan enable, so in
``func`` every link of a chain is timed at 1 GHz, and the east tiles' links
crossed the strip::

    ss max: worst slack -1976.9 ps, total negative slack -25863.2 ps, 30 failing endpoints
         -1976.9 ps     18 endpoints  (port) -> u_tile[*]
                 worst from scan_in[23] to u_tile[11]/scan_in[2], 0 stages

The flow's endpoint check also stopped the stage on the first stages of the
two reset synchronizers, whose D pins are reached only from the raw reset
pins, which have a ``set_max_delay`` but no input delay. The check now
accepts an endpoint that only those asynchronous pins reach.

Second attempt: chains out and back along the spine
---------------------------------------------------

Every chain now runs from its west pins along the spine and back. A chain to
tile t takes two spine flops from every 40 um bin west of the tile's centre,
one on the way out and one on the way back. The other compute-clock flops
are dealt round chains 24 to 30 in order along the strip, each taking every
other flop on the way out and the rest on the way back. Each scan port has a
buffer at the core's west edge. The longest link of any chain is now
160 um (``build/top/reports/scan_chains.txt``), and no functional path fails
but the LLR data ports.

Third attempt: LLR port buffers at the spine's edge
---------------------------------------------------

The LLR pins lie beyond the south row of tiles. The place stage now makes
each LLR port buffer a BUFx12f and moves it to the spine's south edge above
its pin. This made the ports worse at placement, because the move came after
electrical repair, so the register's INVx1 was left driving the wire from
the merge to the new buffer position::

    ss max: worst slack -223.0 ps, total negative slack -5233.8 ps, 62 failing endpoints
        212.7 ^ u_merge/llr_tdata[113]$_DFF_P_/QN (SDFHx1, 35.5 fF, slew 450 ps)
        323.6 v u_merge/_07572_/Y (INVx1_ASAP7_75t_R, 32.7 fF, slew 433 ps)
        205.0 v output614/Y (BUFx12f_ASAP7_75t_R)
    ff min: worst slack 1.9 ps, no failing endpoint

The clock tree stage's setup repair took the top to -54.1 ps. The move must
come before ``repair_design``, which then sizes the register's driver for
the new wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4, first
     - Run 4, third
   * - WNS at SS
     - -137.9 ps
     - -1,976.9 ps
     - -223.0 ps
   * - failing endpoints
     - 4
     - 30
     - 62
   * - hold at FF
     - +14.2 ps
     - -7.5 ps
     - +1.9 ps
   * - spine cells
     - 54,683
     - 54,657
     - 54,802
