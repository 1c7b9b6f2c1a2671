Top routing 10: the flow from an empty folder
=============================================

The build machine had been replaced, so both levels were built from an
empty folder: ``make vectors``, ``make tile-final tile-views``, then
``make top-grt-final`` on the flow of commit ``2f90b1d``, eight threads a
stage. From that commit ``make signoff`` had stopped at the start of the
top's detailed route::

    [ERROR DRT-0222] Pin clock_leaf_buffer_174_2/Y is not visited by any guide

and the last stage before the route had reported one slew miss::

    hold26318/A                           320.0  578.5 -258.5 (VIOLATED)

This build (attempt A) reproduced both, with the same names and figures.
The tile's stages took 1 h 23 min, 67 min of them in the detailed route.
The full sign-off run on that tile (run tile_signoff_08, ``signoff run
signoff/irc_tile.toml -j 5 --record``, as ``make signoff`` runs it) gave::

    SIGNOFF OPEN irc_tile (not signed off): 25 passed; open: size; not applicable:
    frozen, macros, antenna, rebuilt, levels, goals, faults, record

with the 15 recorded figures of run tile_signoff_06 (setup +19.0 ps, hold
+2.8 ps, 20.3 mW), so ``runs/signoff.csv`` did not change.

Stages of attempt A (flow of ``2f90b1d``)
-----------------------------------------

::

    stage        time      setup (ps)            hold (ps)
    cts          543 s     -14.9 (TNS -33.9)     +9.8
    balance      454 s     -96.5                 -131.8   first route, before repair
    grt          6,194 s   -38.4 (TNS -837.7)    -30.1
    grt_repair   585 s     -16.8                 +8.8
    grt_full     488 s     -51.1                 -30.2    after the full route
    grt_final    891 s     -4.4 (TNS -4.4)       +3.6     315 SLVT of 76,376 (0.41%)

In shift mode ``grt_final`` read -126.3 ps, ``scan_en`` into
``u_dealer/re_desc[86]``.

DRT-0222: a clock buffer that drove nothing
-------------------------------------------

The balance stage routes the top globally, rebalances the clock tree on
that route, and moves the LLR port registers between clock leaves towards
their stream's mean arrival. ``u_merge``'s register that was the only load
of leaf 174 moved to another leaf, and the leaf's two buffers were left
driving nothing. ``clock_leaf_buffer_174_2_net`` kept the balance stage's
guides (3 of them, on M1 and M2 around the buffer's output). The global
router skips a net of one pin, so the later full routes did not replace
them, and the detailed router stops on such a net. No net of the clock
tree stage's database has fewer than two pins and guides, and the
balanced database has exactly this one.

The balance stage now removes the buffers left without a load after it
moves the port registers (``remove_unloaded_clock_buffers``, commit
``ea00e20``); on this build it removed the two. The repair stage on the
routed database, which moves port registers too, does the same. The route
stage now stops before the detailed route if any net of fewer than two
pins carries guides (``check_single_pin_guides``,
``flow/scripts/route_checks.tcl``). On the bad inputs it fails::

    balanced.odb of attempt A:   1 nets of fewer than two pins carry guides: clock_leaf_buffer_174_2_net
    grt_final.odb of attempt A:  1 nets of fewer than two pins carry guides: clock_leaf_buffer_174_2_net

and on the balanced database of attempt B it passes.

Slew at hold26318/A: a route joined from removed buffers
--------------------------------------------------------

``hold26317`` (BUFx10, at 488.3, 193.3 um) drives ``hold26318``
(BUFx6f, at 460.3, 139.1 um) through ``net26317``, whose estimated wire
was 98.8 fF. After the full route the net had run from ``hold26317`` to
``hold30834`` on 7 guides. In the last stage's incremental mode, setup
repair removed 29 buffers, among them the hold buffers between the two.
For each removal the router joined the routes of the two nets and kept
their union without routing the net again, so ``net26317`` came out with
185 guides, 151 of them repeats, and the repeats counted in its estimated
wire.

That stage's setup repair now removes no buffers (``-skip_buffer_removal``,
commit ``fda612d``). Rerun from attempt A's ``grt_full.odb`` with only
that change, setup repair reached +5.1 ps against its margin with 2
inserted buffers and 21 Vt swaps, and the stage ended at setup -4.4 ps
(TNS -4.4 ps) and hold +3.6 ps as before, with no slew or capacitance
miss. The most repeated guides on a net fell from 151 to 5. Shift mode
stayed at -126.3 ps.

Attempt B (flow of ``fda612d``)
-------------------------------

From attempt A's clock-tree database, which the fixes do not change, in
a folder of its own::

    stage        time      setup (ps)            hold (ps)
    balance      473 s     -96.5                 -131.8   2 unloaded clock buffers removed after the port-register move
    grt          7,066 s   -87.5 (TNS -1,361.2)  -30.0
    grt_repair   553 s     -36.8 (TNS -78.9)     +5.5
    grt_full     558 s     -29.8 (TNS -134.0)    -60.0    after the full route
    grt_final    607 s     +1.6 (TNS 0)          +4.8     329 SLVT of 76,648 (0.43%)

Removing the two buffers changed the later stages' repairs, so the
figures differ from attempt A's from the global route on. ``grt_final``
reports no slew or capacitance miss, and the most repeated guides on a net
are 5. In shift mode it reads -148.3 ps, ``scan_en`` into ``u_tile[10]``.

Smaller repeats remain: 6,020 nets of ``grt_final`` carry at least one
repeated guide, at most 5 on a net (``u_bcast/_0301_``, 5 of 8), against
1,014 nets with one repeat after the full route of attempt A's
``grt_full``. Their
cause inside the incremental mode was not traced; none of them shows as a
slew or capacitance miss.

The route stage (``make top-route``, 14 threads) passed
``check_single_pin_guides`` ("nets of fewer than two pins with guides:
0"), completed pin access, and post-processed all 804,757 guides without
DRT-0222, where attempt A's route had stopped. The detailed route was
running when this record was written, so its result is not known.

Not run
-------

The detailed route of attempt B to its end, the clean-up, Vt-swap and
final stages, a full sign-off run of the top, the own checks and the scan shift simulation on it. So ``make signoff`` has not
run to its end from a clean checkout on the current flow, and the misses
of run top_signoff_06 stay in ``signoff/pending``; no figure of this run
replaces them.
