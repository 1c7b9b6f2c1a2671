Top sign-off 1
==============

``signoff run signoff/irc_top.toml --record -j 6`` on the final top of run
top_route_01 (flow of commit 6ea314a, RTL of bff9964), with the views,
netlist and GDS of run tile_route_03's tile. An earlier start of the same
run stopped at equiv, rtl, structure and crossings because the clock
trunk's nets had their buffers' names (Yosys: "a signal with the same name
was already created"); the final stage was run again with those nets
renamed, and crossings then failed only because the handshakes' request
registers keep the name of the output that they drive (``src_busy``), which
the crossing entry now names. The run below started after both.

Every check but drc reported. drc splits the top into 490 windows; after an
hour at six jobs it had checked 102 (about 1.7 windows a minute), so it
was about four hours from its end when this record was written; the run gives no verdict and wrote no
figures to ``runs/signoff.csv``. The figures below are from its log.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, grid, crossings, bench,
       parasitics, macros, corners, coverage
     - pass
   * - antenna, frozen, rebuilt
     - not applicable
   * - slack
     - fails: setup -103.3 ps at SS in functional mode (494 of 25,314
       endpoints, 16.2 ns in all), worst ``u_merge/token[65]`` to
       ``u_merge/partial[58]``; hold -172.1 ps at SS, -142.6 ps at TT and
       -127.8 ps at FF (up to 1,793 endpoints at FF), worst
       ``u_tile[0]/tok_llr[57]`` into ``u_merge/g_column[0].llr_q[57]``,
       the same in shift mode
   * - electrical
     - fails on slew: 862 pins over 0.32 ns at SS (409 at TT, 402 at FF),
       worst 2.703 ns at ``u_inverter/u_mult_b/_8112_/A2``, behind
       constant inverters as in the tile
   * - gatesim
     - fails, 0 of 20: every run, on the synthesized and on the final
       netlist, stops at the first clock edge on the assertion of
       ``irc_factor_bank`` (``fw_addr < 18``) inside a tile, which the
       gate-level top runs from RTL; random starting values trip it before
       the reset has acted

   * - routing, mutants
     - pass
   * - drc
     - not reported (102 of 490 windows checked when this was written)
   * - power, lvs, exceptions, constrained, sdc
     - pass (lvs: ASAP7 has no LVS deck; metal and vias traced to the
       cells' pins, the tile not checked inside)
   * - equiv
     - fails on macros: 48 of 3,900 tile inputs differ from the synthesized
       netlist, all ``u_tile[*]/scan_in[*]``, which the flow stitches after
       synthesis
   * - rtl
     - fails: 1,728 of 10,295 registers' next states differ from the RTL
       (``u_inverter``, ``u_dealer``), 430 RTL and 424 netlist registers
       without a partner, and 50 tile scan inputs; not yet read
   * - ir
     - fails: VDD 2.10% (limit 2%) at ``u_tile[10]``, VSS 9.80% (68.6 mV)
       at a spine cell at (710.7, 139.6) um
   * - clocks
     - fails: port skew 104.2 ps at SS (limit 50 ps; 479 of 743 port
       registers), clock slew 318.6 ps at TT (limit 60 ps) on 252 pins
       behind the inverter's multiplier gate

With the tiles' scan inputs held at 0 in the comparison (they are
stitched after synthesis, and the tiles do not read them with scan_en at
0), ``signoff run signoff/irc_top.toml --only equiv`` in a build folder of
its own passed every item but the pending row that it made stale, which is
removed. ``--only rtl`` with the same hold still fails on the 1,728
registers and on two tile inputs, ``u_tile[0]/tok_pop`` and
``u_tile[1]/tok_pop``, whose drivers it finds no partner for.

With ``irc_factor_bank``'s assertion armed only by a reset of eight cycles
or more (the specification, section RTL freeze), ``signoff run
signoff/irc_top.toml --only gatesim`` on the same netlists, in a build folder
of its own, passed all 20 runs in 648 s. The full run above had read the
earlier RTL for bench, gatesim and coverage; the RTL changed in the working
tree while its later checks (rtl, mutants) were running, in that assertion
alone.

The project's own checks on the same final databases (``make
signoff-own``): flat timing, with each tile by its netlist and parasitics,
setup -107.1 ps at SS and hold -128.9 ps at FF in functional mode, shift
setup +485.2 ps and hold -128.9 ps; flat compute-clock skew 337.8 ps
(453.4 ps between launch and capture pairs, limit 100 ps); SLVT 0% at both
levels, channels 9.774 um, outline 4.000, tile utilization 61.3%, placed
cells 893,911 (fails against 402,000). The summed IR drop needs the top's
report and did not run.

The hold misses are the paths read at global route (run top_route_01): the
merge's column registers behind a weak clock gate, clocked about 250 ps
after the tiles' registers. Setup misses through the merge and the dealer.
