Top routing 4: repair and a second full detailed route
======================================================

The repair stage in its second form (commit a496c72) on the routed top of
run top_route_03, then the Vt-swap stage and the final stage on its
database. The repair was the one of run top_repair_01 (five scan links
of ``*_sync`` first stages moved to their second stages,
``u_merge/llr_tvalid`` moved to ``clknet_leaf_85_core_clk_root_regs``,
376 slew buffers and 724 hold buffers); this time the stage destroyed
the wires of every signal net, kept every net's guides and routed the
whole top again on 14 threads.

Detailed route
--------------

The second route took 2 h 29 min (8,945 s) and 25.2 GB at the peak. It
stopped at its cap of 20 passes with one violation left, which had stood
from the 13th pass on. The extracted timing after the route, at SS and
FF::

    worst slack max  -295.2   (run top_route_03 before the repair: -76.1)
    tns max        -16104.9   (-3462.2)
    worst slack min   -20.5   (-37.6)

Hold improved by 17 ps, as the hold buffers intended, but setup lost
219 ps. The cause was not analysed. The stage's path reports were on the
build machine, which was replaced before they were read, so the paths
behind the loss are not known.

Vt swaps and the final stage
----------------------------

The Vt-swap stage read the repaired database and its extracted
parasitics, swapped 238 cells to a faster Vt and 16 clock gates to their
LVT twins::

    worst slack max  -116.8   (3 endpoints, TNS -120.4, worst u_ingress/ready_q/D)
    worst slack min   -20.5
    SLVT cells         453 of 70,237 (0.64%)

The final stage wrote the database, netlist, parasitics and GDS from it.

Sign-off run top_signoff_04 (stopped)
-------------------------------------

``signoff run signoff/irc_top.toml -j 11 --record`` was started on that
final database and stopped with every other run when the build machine
was shut down. Of its checks only ``crossings`` was read: it passed, and
the command reported that nothing fails under the pending row for
crossings any more, which confirms that the scan relinks removed the
synchronizer's fan-out. No other figure of the run was read, and no row
was recorded.

Result and next step
--------------------

A full second detailed route after the repair costs two and a half hours
and more setup than the Vt swaps can recover, so the routed top of this
run is not the database to sign off. The clock slew misses come from the
tree's long leaves (run top_cts_03), and the clock-tree stage now cuts
them (run top_cts_04). Whether that also narrows the 41 ps by which hold
at FF reads worse on the extracted wires than on the global route's is
read at the next route.
