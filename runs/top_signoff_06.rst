Top sign-off 6
==============

The routed top of run top_route_08 was built from the RTL of commit
``939a8ed``. The AHB-Lite slave changed after that route (commit
``98bdd6d``): every data phase that waits in the fabric reset is now held
until the release and performed. The change was carried into the routed
database by the new patch stage (``make top-patch``, flow of commit
``0775356``), and not by a new layout run. The Vt-swap and final stages
then ran on the patched database (``make top-final
TOP_ECO_SOURCE=patched``), and sign-off ran on the result
(``signoff run signoff/irc_top.toml -j 10 --record``, signoff 1.6d,
18:24 to about 19:40). The tile's views are those of run tile_signoff_06.

Patch stage
-----------

``flow/scripts/netlist_patch.py`` compared the base netlist
(``build/top/synth_base.v``) with the current one on 65,536 random values.
Only ``irc_ahb_regs`` differs, in two cones, and one register is dropped::

    netlist_patch: irc_ahb_regs$irc_top.u_regs: 2 changed endpoints
    [('out', 'ahb_hreadyout'), ('reg', 'data_phase')], 3 new cells,
    1 registers removed ['phase_fresh'], 13 base cells swept where unloaded

In the database, the stage built an AND2, a NOR2 and an AO21 and removed
five cells. The cells swept were ``_774_``, ``_779_``, ``_778_``, ``_777_``
and ``_773_``, and the hold buffer ``hold23133`` on the ``ahb_hsel`` path
stayed in use. Legalization moved the new cells by 0.4 um at most.
``phase_fresh`` left the fabric chain, and its link cell ``hold22911`` now
takes the scan input ``u_regs/_044_``. The base netlist equals the netlist
of run top_route_08 except for its source-path attributes.

The stage took several runs:

======  =======  ===============================================================
run     time     result
======  =======  ===============================================================
1       458 s    stopped by DRT-1231 at ``u_merge/g_entry[5].entry_q[12]/SE``
2, 3    358 s,   the retry inside the script found no pin name in the error,
        397 s    and stripped the escapes from the name; both stopped
4       460 s    seeded with that pin, stopped at ``u_bcast/fac_data[77]/SE``
5       3,861 s  10 passes, 13 violations; two new nets of the ``data_phase``
                 cone had no wires, because they were made before
                 ``global_route -start_incremental`` and got no guides
6       2,805 s  edits inside the incremental mode, 4 passes: 99, 20, 18, 15,
                 15 violations
======  =======  ===============================================================

The 15 violations that remain are 10 shorts and 5 spacing violations. All
of them lie in the window that the detailed route left (x 338 to 355 um,
y 132 to 139 um). None lies near the patch, at x 22 to 24 um. The
clean-up stage was not run, because each of its rounds starts with a pass
over the whole top and takes about 80 minutes at this size.

The netlist comparison was shown to fail on bad input. With one
connection of ``irc_dealer`` changed in the new netlist, it stopped with
"module irc_dealer$irc_top.u_dealer differs between the netlists and is
not patched". With a register added to ``irc_ahb_regs``, it stopped with
"registers added, which a patch cannot place". With both netlists the
same, it wrote an empty patch.

Vt swaps
--------

On the extracted wires, setup went from -79.8 ps to -12.7 ps (TNS from
-3,902.5 ps to -23.0 ps) with 222 swaps. Twelve merge and ingress clock
gates took ICGx4. Hold went from -109.7 ps to -93.9 ps, and 42 cells went
to RVT for hold. SLVT is 539 of 76,226 cells (0.71%).

Verdict
-------

::

    SIGNOFF FAIL irc_top (not signed off): 13 passed; failed: design, bench,
    coverage, mutants, gatesim, power, ir, drc, slack, electrical, levels,
    goals; open: size, routing, lvs, clocks; not applicable: frozen,
    antenna, rebuilt, faults, record

    FAIL  slack        setup/func/SS -11.7 ps (llr_tready to
                       u_merge/u_out_gate/u_icg/ENA, 3 endpoints),
                       setup/shift/SS -27.1 ps (scan_en to u_tile[11]/scan_en),
                       hold -92.9 ps at FF on 13 endpoints, -90.8 ps at SS
                       and TT on 3 (re_tdata[1] to u_ingress/back_data[1])
    FAIL  electrical   slew 0.363 ns at
                       u_merge/g_column[3].status_line[0][1]/SI and 0.323 ns
                       at u_ingress/head_data[134]/D (both modes);
                       port_buffers: scan_en meets logic with no buffer
    FAIL  drc          3 of 5 items, 3,894 s on 490 of 2,450 windows:
                       M4.AUX.3 and M4.S.1, 4 each, at x 349 to 355 um
    FAIL  levels       the tile's run predates the spine's RTL changes
    OPEN  size         47,091 cells (at most 27,000)
    OPEN  lvs          10 shorts, in the router's window
    OPEN  routing      15 router violations, same window
    OPEN  clocks       port_skew/func/FF/core_clk 50.55 ps (at most 50),
                       u_merge/llr_tvalid

Passing: lock, placement, structure, grid, crossings, equiv, macros,
parasitics, corners, rtl, exceptions, constrained and sdc.

The run started before ``make vectors``, so ``tests/cases/gen`` was
missing. Design, bench, coverage, mutants, gatesim, power and ir therefore
failed on the missing files, not on the design, and goals found no bench
figures. After ``make vectors``, separate runs on
the same databases passed every one of them:

* ``--only design,bench,gatesim,coverage,mutants --out
  build/signoff/irc_top_function``: design 14 of 14, bench 16 of 16,
  coverage, gatesim 24 of 24, mutants.
* ``--only power,ir --out build/signoff/irc_top_power``: 274.8 mW and
  an IR drop of 1.29% (9.04 mV).

The full run was not repeated, because it takes 75 minutes, drc 65 of
them. The routing, lvs and clocks rows stood open in this run. The slack,
electrical and drc checks failed on misses that had no row or a row that
no longer matched. ``signoff/pending`` now has rows for each of them, with
these figures: setup in both modes, ``port_buffers``, drc and levels are
new. levels needs a new run of the tile's sign-off on this RTL, which was
not made. equiv and rtl
passed, which proves the patched layout's netlist equal to the current
synthesized netlist and to the RTL.

Before and after
----------------

=====================  ============================  ============================
figure                 top_signoff_05 (RTL bff9964)  top_signoff_06 (RTL 98bdd6d)
=====================  ============================  ============================
setup, func, SS        +4.8 ps                       -11.7 ps, 3 endpoints
setup, shift, SS       not timed                     -27.1 ps, 1 endpoint
hold, FF               -39.5 ps, 248 endpoints       -92.9 ps, 13 endpoints
hold, TT               -23.2 ps, 34 endpoints        -90.7 ps, 3 endpoints
slew pins over, SS     23 (0.706 ns)                 2 (0.363 ns)
clock slew             7 pins over 60 ps             passes
port skew              passes                        50.55 ps (limit 50)
router violations      2                             15
power                  274.5 mW                      274.8 mW
=====================  ============================  ============================

Scan shift (``make scan-shift``) passes: 32 chains and 94,758 scan flops
at the top, and the tile's 4 chains. The own checks (``make
signoff-own``) read 897,938 placed cells and a flat skew of 185.9 ps
(325.8 ps between launch and capture pairs) at SS. SLVT is 0.69% at the
top and 0.06% of all placed cells.

Tile sign-off 7
---------------

``signoff run signoff/irc_tile.toml -j 8 --record`` on the tile of run
tile_signoff_06, after the spine's RTL changes, 19:43 to 20:07:
SIGNOFF OPEN, 25 checks passed, open only size (61,885 synthesized cells),
with the figures of run tile_signoff_06 (setup +19.0 ps, hold +2.8 ps,
20.33 mW). ``signoff run signoff/irc_top.toml --only levels`` then reads
this run and stays open, on the tile's size alone. ``make
signoff-own-ir``, with the top's IR report of the separate power run
(``OWN_TOP_IR_REPORT``), sums 1.494% and passes.
