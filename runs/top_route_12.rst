Top routing 12: clock moves at the port registers on the routed top
====================================================================

This run continues the top of run top_route_11 (``build/top_fix``) with
a new stage between the clean-up and the Vt swaps:
``make top-clock-eco``, then ``make top-final handoff``, with
``TOP_BUILD=build/top_fix``. The stages up to the clean-up were current;
the clean-up ran again (3 s, no router violation) because its router
procedures moved to a file of their own.

The cause
---------

Sign-off run top_signoff_10 read a port skew of 81.0 ps at SS against
50 ps. A session on the final database of run top_route_11 with
sign-off's parasitics (``build/signoff/irc_top/parasitics``) listed the
clock arrivals of the 744 registers of ``core_clk`` on paths from the
inputs or to the outputs, grouped by the clock net or gate that clocks
them (mean 1,322.2 ps at SS in that session, whose arrivals stand about
1.06 times sign-off's)::

    group (gate clone or leaf)                  registers  off the mean at SS (ps)
    u_ingress/u_back_gate/u_icg_clone4          17         -93.6 to -67.7
    u_ingress/u_back_gate/u_icg_clone3          16         -88.0 to -66.1
    u_merge/u_out_gate/u_icg_clone2             18         +73.5 to +75.1
    u_merge/u_out_gate/u_icg_clone3             18         +47.3 to +48.3
    u_merge/u_out_gate/u_icg_clone4             18         +43.9 to +45.2
    u_merge/u_out_gate/u_icg_clone1             18         +38.4 to +39.4
    u_merge/u_out_gate/u_icg                    18         +35.8 to +37.3
    six single registers in u_seq, u_ingress,
    u_core_reset and u_merge                    1 each     -58.8 to -40.0

The gates' own clock pins spread as their registers do: the merge's
output-gate clones were clocked from 1,222.6 to 1,308.2 ps. The balance
stage placed them on the first global route's estimate.

The stage
---------

``flow/scripts/top_clock_eco.tcl`` (plan) and
``flow/scripts/top_clock_eco_apply.tcl`` (moves and route), with the
procedures in ``flow/scripts/port_skew.tcl``; the specification describes
them. Four attempts were made, each from ``cleaned.odb``:

1. Plan, moves and route in one session. The detailed router counted
   14,398 nets with pins that their guides missed and 4,720,287
   violations in its first pass, then crashed in its connectivity check
   (signal 11). The session had extracted the routed wires before the
   moves; the moves were then made in a session of their own that does
   not extract.
2. Moves to any clock net of the same gating with a sink within 60 um,
   with no allowance for the derates on the clock path that a move makes
   private. The route stopped once with DRT-1231 on
   ``u_inverter/u_rsqrt/shift_5[1]/SE``, an untouched net, and routed
   clean (29 min, violations by pass 462, ..., 1, 0) once that net was
   routed again too. On its extracted wires the port registers' worst
   read +80.2 ps (mean 1,326.6 ps): two of the merge's gates, moved to
   nets whose nearest sinks promised 42 and 44 ps of advance, came 32 ps
   later and 5 ps earlier; one of them had gone to a net of the tree's
   fourth level. The ingress gates came to -47.1 to -19.5 ps. Hold at FF
   read -48.1 ps on the scan link from ``u_ingress/back_data[90]`` into
   ``u_ingress/back_data[105]/SI``, which the plan had allowed.
3. Moves to nets with a sink within 20 um or up the node's own driver
   chain, and the derates' loss on the private clock path counted at
   10% of its delay: the RE inputs' hold then left the two ingress gates
   one delay stage, 61 to 67 ps before the mean after it. Stopped after
   its plan.
4. As 3, with delay cells at the SI of scan links that a move would take
   under the hold margin, a loss of 5% a side (10% for a move to another
   net), a margin of 3 ps and an FF shift of 0.67 of the SS shift (as
   measured on this top): the run below, signed off as run
   top_signoff_11. The committed stage differs from this attempt: it no
   longer moves a pin to other nets (see the last section), and it lets an
   RVT gate's enable count on 15 ps of its LVT twin's gain.

Attempt 4
---------

The plan (250 s)::

    ingress RE gate clones 3 and 4        2 delay stages each     +54.0 ps
    merge output gate clone 4             up its driver chain     -49.9 ps
    merge output gate clones 2 and 3      up its driver chain     -24.8 ps each
    u_seq/slot_count[2], [13],
    u_seq/st_bundle_count[13]             2 delay stages each     +54.0 ps
    u_ingress/valid_q, u_merge/skid_empty,
    u_merge/skid_valid, u_core_reset/stage2   1 delay stage each  +27.0 ps
    clock leaves 5 and 32                 to a net of the tree's fourth level,
                                          +6.6 and +6.9 ps
    not moved: u_merge/u_out_gate/u_icg and clone 1 (+35.8 to +39.4 ps),
    whose enables' setup allows no earlier clock, and u_ingress/ready_q
    (-45.4 ps)
    scan links given one HB4xp67 at SI: 7

The moves (2,326 s): 14 moves, 7 scan-link cells, 4 clock buffers left
without a load removed, 40 nets routed again with the net of the pin of
attempt 2. That pin was put in the stage's access list by hand from
attempt 2's log, which is what the make rule does after a stop; a run
from an empty folder would stop once on it first, which was not run.
Violations by pass: 179, 9, 4, 0.

On the extracted wires after the moves (the stage's own report, in the
stage's two-corner session)::

    port registers: mean 1,324.4 ps at SS, worst +48.2 ps at
    u_merge/llr_tdata[36], 62 over 35 ps
    setup -54.0 ps (TNS -3,208.3 ps), hold -17.0 ps, before the Vt swaps
    (-54.1 ps and -8.3 ps on the cleaned database)

Then the Vt swaps, reading the clock moves' database (``make top-final
handoff TOP_BUILD=build/top_fix``): eight clock gates whose enable slack
was under 5 ps took their LVT twins, among them ``u_merge/u_out_gate/u_icg``
(-4.6 ps) and its clone 1 (+1.0 ps); 188 cells took a faster Vt, with
setup +5.0 ps after them in the stage's report; 26 cells took their RVT
twins for hold and a second round found none; the shift-mode round gave
107 cells SLVT (setup -565.5 ps before it). The sessions' closing reports
again gave figures that the database does not give (-1,995.5 ps and
-9,028.7 ps). Final 91 s, hand-off views written.

A session on the final database with the flow's own parasitics read the
port registers' spread at 48.6 ps at SS, 43.5 ps at TT and 39.5 ps at FF
(the clock nets of ``u_merge/out_clk_clone2`` latest, +47.0 to +48.6 ps).
Sign-off reads larger spreads on the late side (below).

Sign-off of attempt 4: run top_signoff_11
-----------------------------------------

``signoff run signoff/irc_top.toml -j 13 --record`` (signoff 1.6d) on
this final top, against the tile's views and the tile's own run
tile_signoff_09, 19:48 to 20:57, with the pending row for port skew taken
out, since the flow's own figures read it met::

    SIGNOFF FAIL irc_top (not signed off): 25 passed; failed: clocks;
    open: size, slack, levels

- clocks: port skew 57.0 ps at SS (18 of 743 port registers over 50 ps)
  and 50.3 ps at TT (3), worst ``u_merge/llr_tdata[36]`` at 1.293 ns
  against the mean of 1.236 ns; FF passes. Run top_signoff_10 read
  81.0, 68.4 and 60.0 ps. The 18 registers are the LLR registers behind
  the merge's output gate clone 2, which the plan had taken 24.8 ps
  earlier; sign-off's mean is the same as before the moves, and its
  arrivals on the late side stand farther from it than the flow's
  session read.
- slack: setup met, +5.1 ps in func mode and +321.2 ps in shift mode at
  SS; hold -17.0 ps at FF (59 of 25,385 endpoints in func mode, 374.8 ps
  in all; 68 in shift mode) and -7.9 ps at TT (13 endpoints), worst the
  scan link from ``u_seq/st_turnaround[6]`` into
  ``u_regs/u_status_transfer/hold_data[58]/SI`` at FF and from
  ``u_seq/st_config_bundle[9]`` into ``hold_data[75]/SI`` at TT. Run
  top_signoff_10 read -6.1 ps at FF on 24 endpoints and passed at TT.
  The plan moved clock leaves 5 and 32 from ``clknet_4_5__leaf`` to
  ``clknet_4_4__leaf`` for 6.6 and 6.9 ps. The links' launching
  registers sit below leaves 31 and 33, which stay on ``clknet_4_5__leaf``,
  and their capturing registers below leaves 4 and 2, which hang on
  ``clknet_4_4__leaf`` (read from both databases). That net gained two
  leaf buffers and their wires and the other lost them, which moves the
  two sides' clocks apart; the arrivals themselves were not compared.
- passed: drc (3,835 s, slowed by a route that ran beside it), LVS,
  routing, electrical, power (275.1 mW), IR (1.29% on VSS), bench,
  gatesim, coverage, mutants and the rest as in run top_signoff_10.

The own flat timing (``scripts/own/run.sh flat_timing``, two threads) on
this top and the tile of run tile_signoff_08 read setup -25.7 ps at SS in
func mode, as before, +260.8 ps in shift mode, and hold -17.0 ps at FF in
both modes. ``runs/top_signoff_11.png`` is the picture of this top.

This top is not the one that the README's figures give: the default flow
still reads the cleaned database (``TOP_ECO_SOURCE=cleaned``), whose
sign-off is run top_signoff_10.

What the stage took from this run
---------------------------------

Moves to other clock nets are out of the stage: their arrival, read at
the nearest sink, missed by up to 74 ps, and a move changes the load of
both nets, which the plan does not count; the two clock leaves so moved
stand at the ends of the hold misses above. A gate's move up its own driver chain keeps
its wire, and its gain is the passed buffers' delay. The merge's clone 2
was held at one buffer by its enable's setup (49.5 ps before the move);
an RVT gate whose enable misses takes its LVT twin in the Vt-swap stage,
as the gate and its clone 1 did here, so the stage now lets the enable count on
15 ps of that twin's 21 ps.
