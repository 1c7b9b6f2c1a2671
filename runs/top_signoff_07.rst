Top sign-off 7: the top of run top_route_11
===========================================

The final top of run top_route_11 (flow of commit ``d9c4409``) against the
tile's final views, whose tile was built from an empty folder in run
top_route_10 and signed off in run tile_signoff_08. Each stage's inputs
(the files and their content, which the flow's stamps record) equal what
the flow of ``d9c4409`` computes for them, from synthesis on. The
picture ``top_signoff_07.png`` is of this top. Three full runs were made
on it with signoff 1.6d, and two more after the shift-mode Vt swaps (the
last section):

- top_signoff_07: ``signoff run signoff/irc_top.toml -j 12 --record``,
  11:26 to 12:21.
- tile_signoff_09: ``signoff run signoff/irc_tile.toml -j 14 --record``.
- top_signoff_08: ``signoff run signoff/irc_top.toml -j 14 --record``,
  after tile_signoff_09, in the order in which ``make signoff`` runs them.

A first start of the tile's run (``-j 5``) with the top's beside it was
stopped after two minutes, since the top's power and levels checks would
have read the tile's folder before the tile's run had written it.

Run top_signoff_07
------------------

::

    SIGNOFF FAIL irc_top (not signed off): 21 passed; failed: routing, drc,
    lvs, electrical; open: size, slack, clocks, levels; not applicable:
    frozen, antenna, rebuilt, faults, record

Every failed group failed only on ``signoff/pending`` rows under which
nothing failed any more, each with "nothing fails under the pending row:
remove the row": routing, drc (on 490 of 2,450 windows, 3,343 s), LVS
shorts, the two slew pins and the ``scan_en`` port buffer of run
top_signoff_06. Those rows were removed. The open items:

- hold: -6.1 ps at FF in both modes, 24 of 25,385 endpoints in func mode
  (52.6 ps in all) and 34 of 36,222 in shift mode (81.8 ps). The worst is
  the scan link from ``u_bcast/fac_data[320]`` into
  ``u_merge/read_index[2]/SI``, then the RE port registers
  ``u_ingress/back_data[402]`` (-5.8 ps) and ``[264]`` (-4.9 ps). Hold
  passes at TT and SS.
- setup in shift mode: -562.1 ps at SS at ``u_tile[10]/scan_en``, 238 of
  36,229 endpoints (35.33 ns in all). ``scan_en`` reaches the tile through
  a string of 69 BUFx24 repeaters (27 of them RVT) that the repairs before
  the route built along the spine, arriving 5.98 ns after the port, against
  a 10 ns shift clock with 4 ns of input delay. Setup in func mode passes at
  every corner (+5.2 ps at SS).
- port skew in func mode: 81.0 ps at SS (87 of 743 port registers over
  50 ps), 68.4 ps at TT (34) and 60.0 ps at FF (25), worst
  ``u_merge/llr_tdata[36]``, clocked at 1.317 ns against the ports' mean
  of 1.236 ns at SS.
- size: 47,091 synthesized cells in the top's own logic against 27,000.
- levels: "no run of its own has judged this GDS". The folder of the
  tile's own run was empty on this machine, so this run had no tile run
  to read. For the same reason its power figure (30.95 mW) has no power
  of the tiles in it, and its IR drop is that of the spine alone; neither
  figure stands.

The groups design, bench, coverage, mutants and gatesim passed in this
full run, where in run top_signoff_06 they failed on missing vectors.

Run tile_signoff_09
-------------------

::

    SIGNOFF OPEN irc_tile (not signed off): 25 passed; open: size; not
    applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with the recorded figures of run tile_signoff_06 (setup +19.0 ps, hold
+2.8 ps, 20.33 mW, IR 0.20%), 12:28 to 12:54.

Run top_signoff_08
------------------

12:54 to 13:45, with the tile's run of tile_signoff_09 on file::

    SIGNOFF OPEN irc_top (not signed off): 25 passed; open: size, slack,
    clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The open items and their figures are those of run top_signoff_07 above
(hold -6.1 ps at FF, setup -562.1 ps in shift mode, port skew 81.0 ps,
47,091 cells), and levels now reads "build/signoff/irc_tile/report.json
says OPEN". Among the 25 that pass:

- routing, LVS (traced to the cells' pins; the kit has no LVS deck), and
  drc (258 rules on 490 of the die's 2,450 windows, 3,053 s; 231,232
  markers in 16 rules that stock blocks break too are not judged);
- electrical: no slew, capacitance or port-buffer miss;
- setup in func mode at SS, TT and FF (+5.2 ps at SS);
- bench 16 of 16, gatesim 24 of 24, coverage 97.2% of lines and 94.3% of
  branches, mutants 28 of 30 and 20 of 20 in control logic (the two
  survivors of run top_signoff_06, traced in the verification notes,
  section Coverage and mutants);
- power 275 mW at TT on the workload, each tile counted with the 20.33 mW
  of its own run;
- IR drop 1.29% (9.04 mV at ``u_tile[7]``) on VSS and 1.00% (7 mV) on VDD,
  against 2%, static, fed over the 45 pin shapes of each rail on M9.

The recorded figures went to ``runs/signoff.csv``.

The rest of ``make signoff``
----------------------------

On the same databases:

- ``make handoff TOP_BUILD=build/top_fix``: the top's views at SS, TT and
  FF, abstract, GDS, netlist and parasitics.
- ``make signoff-own``: slvt_share (tile 0.00%, top 0.66%, all 0.06%),
  channel_width 9.882 um, outline_ratio 4.000 and ir_drop_sum 1.494% pass;
  placed_cells 898,360, clock_skew 204.3 ps, clock_skew_pairs 274.5 ps and
  flat timing (setup -25.7 ps at SS into ``u_tile[7]/u_in/fw_data[13]``,
  hold -15.5 ps at FF into ``u_tile[1]/u_in/fw_data[22]``, shift setup
  -629.5 ps from ``scan_en`` into tile 10's clock gates) fail, each a row
  in ``signoff/pending``.
- ``make scan-shift``: the tile's 4 chains (7,005 scan flops, 79 s) and the
  top's 32 chains (94,758 scan flops, 278 s) pass.
- ``make xcheck``: the driven form passes (1,457 core and 582 fabric
  cycles); the tied form fails on ``ahb_hreadyout`` and ``ahb_hrdata``, the
  listed weakness ``ahb_power_up_tied``.

``make signoff`` therefore ran each of its steps on the current flow and
exits non-zero for the own checks and the tied form of ``make xcheck``,
whose misses are listed. Its steps ran here one by one across two
sessions, with the top's build in ``build/top_fix`` (linked as
``build/top`` for the sign-off runs and own checks); it was not run as one
command from an empty folder.

Runs top_signoff_09 and top_signoff_10: after the shift-mode Vt swaps
---------------------------------------------------------------------

The Vt-swap stage gained a shift-mode round (commit ``f334f3a``, run
top_route_11), which gave 107 of ``scan_en``'s repeaters their SLVT
twins. The final database was built again (``make top-final handoff
TOP_BUILD=build/top_fix``); the picture ``top_signoff_10.png`` is of it.

Run top_signoff_09 (``-j 12 --record``, from 13:59) was stopped after 15
minutes: it had read ``signoff/pending`` at its start, with the row for
setup still in it, and its slack group failed on "nothing fails under the
pending row irc_top:slack:setup/*: remove the row", since setup now met
in both modes. The row was removed and the run started again as
top_signoff_10 (``signoff run signoff/irc_top.toml -j 13 --record``,
14:14 to 15:06), after tile_signoff_09::

    SIGNOFF OPEN irc_top (not signed off): 25 passed; open: size, slack,
    clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup now passes in both modes at every corner: func +5.2 ps at SS (+110.1
ps at TT, +166.0 ps at FF) and shift +324.8 ps at SS, worst ``scan_en``
into ``u_tile[10]/scan_en``. Hold (-6.1 ps at FF, 24 endpoints in func
mode and 34 in shift mode), port skew (81.0 ps at SS), size (47,091
cells) and levels (the tile's run says OPEN) are as in run
top_signoff_08. routing, LVS, drc (490 of 2,450 windows, 3,118 s),
electrical, bench, gatesim, coverage (97.2% and 94.3%), mutants (28 of
30, 20 of 20), power (275 mW) and IR (1.29% on VSS, 1.00% on VDD) pass
with the figures of run top_signoff_08.

On the same database: ``make signoff-own`` gives slvt_share 0.80% at the
top (0.07% of all), flat setup in shift mode +258.1 ps (it was -629.5 ps),
and the other own figures of run top_signoff_08 (placed_cells 898,360,
clock_skew 204.3 ps, pairs 274.5 ps, flat func setup -25.7 ps, flat hold
-15.5 ps in both modes, ir_drop_sum 1.494%); ``make scan-shift`` passes
the top's 32 chains (273 s). The tile's sign-off, scan shift and
``make xcheck`` are those above, since neither the tile nor the RTL
changed.
