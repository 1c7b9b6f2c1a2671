Tile clock tree 1
=================

The first clock tree of the tile, built on the placement of commit 106cce7's
tile RTL with the flow's new clock tree stage (``make tile-cts``): a
BUFx12f root, BUFx4 to BUFx12f buffers, clock wires estimated on M5, and
setup then hold repair at SS and FF.

The tree builder put the 77 clock gates on a tree of their own and delayed
the register tree by four buffers to match the gated branches. Ungated
registers are clocked at 333 ps, the clock gates at 146 ps and the registers
behind small gates at about 264 ps::

    333.1 source latency u_cov_acc/valid_product$_SDFF_PN0_/CLK ^
   -146.1 target latency u_cov_acc/g_lane[1].u_gate/u_icg/CLK ^
    217.0 setup skew
    worst slack max -160.4
    worst slack min -54.7

Setup repair took the worst slack to -20.7 ps. The worst path runs from an
ungated register to one behind the solver's first gate, 69 ps earlier, through
20 levels of the Gram accumulation. Hold repair with a 20 ps margin and the
platform's buffer list then inserted 10,153 buffers (cell area +8.9%), most of
them on scan links between flops of differently clocked branches, since every
chain link is a bare QN to SI connection.

The second run freed the HB delay cells, which the platform bars with every
``*xp*`` cell, for hold repair alone, and cut the margin to 10 ps, which
still covers the 4 to 6 ps by which flat timing reads hold inside a block
worse than the block alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - hold buffers
     - 10,153
     - 3,576
   * - cell area after repair
     - +8.9%
     - +4.1%
   * - cells
     - 70,075
     - 64,558
   * - WNS at SS
     - -20.7 ps
     - -20.9 ps
   * - TNS at SS
     - -542 ps
     - -85 ps
   * - hold WNS at FF
     - +18.5 ps
     - +9.3 ps
   * - stage time
     - 500 s
     - 380 s

A trial with ``-balance_levels`` gave the same tree and the same 217 ps
between clock gates and registers, so it was not kept. The skew between the
branches of small and large gates stays, and is the cause of the remaining
setup misses.
