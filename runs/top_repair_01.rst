Top repair 1: touched nets routed alone (stopped)
=================================================

The repair stage's first form (commit 0761bf0) on the routed top of run
top_route_03. Its first session read the routed database, extracted it,
and inside the global router's incremental mode relinked five
synchronizers in the scan chains, moved ``u_merge/llr_tvalid`` to
``clknet_leaf_85_core_clk_root_regs`` (77.6 ps from the LLR stream's mean
before, 7.5 ps after, by that session's arrivals), and repaired slew and
hold::

    [INFO RSZ-0034] Found 401 slew violations.
    [INFO RSZ-0038] Inserted 376 buffers in 397 nets.
    [INFO RSZ-0046] Found 328 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 724 hold buffers.
    worst slack max -56.5
    worst slack min 5.0
    nets touched by the repair: 2200
    [INFO GRT-0009] rerouting 2105 nets.

It then took the guides off every untouched net, so that the router
would route the 2,199 touched nets alone and keep every other wire. The
router's first pass went as follows (10 threads)::

    Completing 10% with 195617 violations.
    elapsed time = 00:04:15, memory = 12923.01 (MB).
    Completing 20% with 1230660 violations.
    elapsed time = 00:11:46, memory = 23267.57 (MB).

against 763 and 9,593 at the same points of the full route of run
top_route_03. The run was stopped there. Its violation report is written
only at the end of a pass, so the kinds of violation were not read. The
router's marker warnings named nets that the repair had not touched
(``net19668``, ``net20081`` and others, on M2 and M3).

Fix. The stage now destroys the wires of every signal net and keeps
every net's guides: the first global route's for the untouched nets,
new ones for the touched nets, so that its second session is a full
detailed route of the repaired top (run top_route_04).
