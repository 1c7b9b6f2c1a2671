Top sign-off 3
==============

``signoff run signoff/irc_top.toml -j 12 --out build/signoff/irc_top_03``
(signoff 1.6d) on the same final database as run top_signoff_02: the
routed top of run top_route_03 after the Vt-swap stage, built by the flow
of commit 84f7580, with the tile of run tile_route_04 by its routed views.
It ran every check in one run, drc included, from 04:02 to 05:59 (drc
6,954 s on 490 windows).

Verdict
-------

::

    SIGNOFF FAIL irc_top (not signed off): 25 passed; failed: record;
    open: crossings, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults

    PASS  drc          3 of 3 items passed, 6954 s
          note: the deck ran on 490 of the die's 2450 windows; --seed draws others
          note: 239860 markers lie in 16 rules that stock blocks break too,
                and are not judged
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for irc_top: run once with
          --record, and commit it

drc passes at the top for the first time: the kit's deck finds nothing in
the sampled windows beyond the 16 rule classes that a stock block breaks
too (most of the markers are via-to-metal auxiliary rules: V4.M5.AUX.2
78,760, V5.M6.AUX.2 51,651, V2.M3.AUX.2 38,565). The other checks read as
in run top_signoff_02, on the same database: lock, size, design,
placement, structure, grid, bench, equiv, coverage, macros, gatesim (20 of
20), parasitics, corners, power (271 mW), rtl, mutants, ir, exceptions,
constrained, sdc, routing, lvs, drc, levels and goals pass.

The record check fails because this run was made without ``--record`` and
``runs/signoff.csv`` holds no top row; the next full run records it.

Misses
------

============================  =========================================================
check                         figure
============================  =========================================================
hold, func and shift          -37.6 ps at FF (157 endpoints), -22.1 ps at TT, -9.1 ps at
                              SS; ``u_tile[10]/tok_llr[20]`` into
                              ``u_merge/g_column[5].llr_q[20]``
slew, func and shift          486 pins over 0.32 ns at SS, worst 0.650 ns at
                              ``u_dealer/g_stage[1].u_gate/u_icg/SE``
capacitance, TT and FF        ``u_merge/_09101_/Y``, 24.29 fF against 23.04
port skew, func               ``u_merge/llr_tvalid``, 77.9 ps at SS against 50
clock slew, TT                260.0 ps against 60 on 208 of 10,685 clock pins, worst
                              ``u_inverter/u_mult_b/sum_q[41]``
crossings                     ``u_regs.u_status_transfer.u_acknowledge_sync.stage1``
                              feeds ``u_tile[0].scan_in[0]``
============================  =========================================================

Clock slew, read again. The 208 slow clock pins do not lie behind the
inverter's multiplier gate, as run top_signoff_02's record had it. They
sit on about 30 of the tree's leaf nets, each of up to 24 registers, that
span up to 275 um along the spine (``clknet_leaf_70_core_clk_root_regs``
from x = 486.8 to 761.9 um, ``clknet_leaf_77`` 239 um,
``clknet_leaf_80`` 81 um with a long-wire buffer behind it). The leaves
have these spans already in the clock-tree stage's database, although the
tree was built with a cluster diameter of 40 um; the tree builder filled
its clusters of 24 regardless. The fix belongs to the clock-tree stage
and costs a new global and detailed route.

Own checks on the same databases
--------------------------------

``make signoff-own-ir`` with this run's report: ``PASS ir_drop_sum
1.494% <=3%`` (tile 0.203%, top 1.291%). ``make signoff-own-flat``::

    FAIL flat_setup_ss_func  -32.3ps  (u_bcast/fac_data[168] into u_tile[6]/u_in/fw_data[24])
    FAIL flat_hold_ff_func   -45.2ps  (TNS -3,230.8 ps; u_tile[10]/u_queue/tok_llr[20]
                                       into u_merge/g_column[5].llr_q[20])
    PASS flat_setup_ss_shift 630.0ps
    FAIL flat_hold_ff_shift  -45.2ps  (the same path)

Flat hold is 7.6 ps worse than the top's sign-off reads through the
tile's views, on the same path.
