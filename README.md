# Lipari-IRC

Lipari-IRC is the widely-linear interference-rejection combiner of an LTE/NR
handset modem, built as one ASAP7 hard macro at 1.0 GHz. For every bundle of
four resource blocks it estimates the interference-plus-noise covariance from
the DMRS residuals, whitens each data RE with the inverse Cholesky factor of
that covariance, solves the rank-1 widely-linear 2x2 real system and gives
8-bit max-log LLRs to the LDPC decoders. The macro, `irc_top`, holds twelve
copies of the hardened partition `irc_tile` in two rows and the spine logic
between them.

![irc_top final, twelve tiles and the spine, RTL of commit 98bdd6d (run top_signoff_06)](runs/top_signoff_06.png)

The design is **not signed off**. The spine's RTL was repaired at commit
`939a8ed` for five bench cases that failed on the frozen RTL (empty data
segments, 63 bubble-only beats before a segment's end, AHB-Lite at the
fabric reset's edges, SEG_ERR after a core reset, and TURNAROUND), and at
commit `98bdd6d` the AHB-Lite slave keeps every data phase that waits in
the fabric reset until the release and then performs it. The shift mode
times `scan_en` at both levels. The tile, whose RTL did not change, is
SIGNOFF OPEN on size alone (runs tile_signoff_06 and tile_signoff_07,
and tile_signoff_08 on the tile built from an empty folder at `2f90b1d`,
with the same figures).

The top's figures below still come from its last sign-off run
(top_signoff_06, SIGNOFF FAIL), on the layout of run top_route_08 carried
to the current RTL by a patch stage. That layout missed figures that the
top had met before the RTL repairs: setup (-11.7 ps at SS on the merge's
clock-gate enable), hold at the ingress's RE port registers (-92.9 ps at
FF, -90.8 ps at SS), port skew (50.55 ps), the `scan_en` port buffer and
15 router violations beside the ingress (routing, LVS shorts, drc). A new
layout of the current RTL, with the causes of those misses mended in the
flow (placement density, port buffers, clock-gate enable margin, port-skew
target, LLR port registers beside their pins), has not been routed to its
end. Built from an empty folder by the flow of `fda612d` (run
top_route_10), it ended the last repair round before the route at setup
+1.6 ps and hold +4.8 ps with no slew miss, and its detailed route had
passed guide processing but not ended when these figures were written; no
sign-off run has read it. `make signoff` runs every step whether or not
an earlier one failed, and has not yet run to its end on the current
flow. Each miss of top_signoff_06 stays a row in `signoff/pending`.

## Targets and results

The tile's figures come from run tile_signoff_06 (`signoff run
signoff/irc_tile.toml --record`) on the tile built from an empty folder at
commit `82fbc66`. The top's come from run top_signoff_06 on the final top
of run top_route_08 after the patch stage, built by the flow of commit
`0775356` from the layout base (the RTL of `939a8ed`) and patched to the
RTL of `98bdd6d`, against the views of tile_signoff_06. Its bench,
coverage, mutant, power and IR figures come from the separate runs on the
same databases (`--only design,bench,gatesim,coverage,mutants` and
`--only power,ir`). The own checks read both final databases of that
time. The run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +19.0 ps routed (sign-off); shift mode +5,487.8 ps with `scan_en` timed | run tile_signoff_06 |
| compute clock at SS, top | 1.0 GHz | missed: -11.7 ps on 3 endpoints (`llr_tready` into the merge's clock-gate enable); shift mode -27.1 ps at `u_tile[11]/scan_en`; -79.8 ps on the extracted wires before the Vt swaps | run top_signoff_06 |
| hold at FF | no violation | tile +2.8 ps routed (sign-off, run tile_signoff_06); top -92.9 ps at FF on 13 endpoints and -90.8 ps at SS and TT on 3 (sign-off), worst `re_tdata[1]` into `u_ingress/back_data[1]` | runs tile_signoff_06, top_signoff_06 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained; setup met on the ports, hold missed on three RE ports | run top_signoff_06 |
| compute-clock skew across the hierarchy | 100 ps | 185.9 ps on the flat routed design (325.8 ps between launch and capture pairs); the top's port skew is 50.55 ps against 50 ps | `make signoff-own-skew` on the final databases of runs tile_signoff_06 and top_signoff_06 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | tile 0%, top 0.69%, 0.06% of all placed cells | `make signoff-own-layout`, same databases |
| placed cells | about 402,000 | 897,938: the tile twelve times and the final top | same |
| synthesized cells (sign-off size check) | at most 1.5 times the plan: 36,000 a tile, 27,000 in the top's own logic | missed: tile 56,455, top 47,091, buffers and ties aside | runs tile_signoff_06, top_signoff_06 |
| channels, outline | at most 10 um, 4:1 | 9.882 um, 4.000; tile utilization 61.6% | same |
| tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, gatesim, timing in both modes and IR among them; 20.3 mW; open is size (56,455 cells against 36,000) | run tile_signoff_06 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 13 checks pass, equiv, rtl, crossings, structure, grid and placement among them; design, bench, coverage, mutants, gatesim, power and ir failed on the missing vectors and pass in separate runs; failed on the design are slack (setup and hold), electrical (slew on 2 pins, `scan_en` port buffer), drc and levels; open are size, routing and lvs (15 router violations), clocks (port skew) | run top_signoff_06 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20%; top 1.29% (9.04 mV) at 274.8 mW (sign-off ir passes); summed 1.494% | runs tile_signoff_06, top_signoff_06; `make signoff-own-ir` |
| bench | every run passes | 16 of 16 at the top | run top_signoff_06, separate function run |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.2% and 94.3% | `make ci`; run top_signoff_06, separate function run |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | same |
| four-state reset check | no unknown control output | passes with `ahb_hready` driven; fails with it tied to `ahb_hreadyout`, where the data phase's power-up state holds itself through the reset (listed weakness) | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass (7,005 scan flops, run tile_signoff_06); top 32 chains pass (94,758 scan flops), on the final databases of run top_signoff_06 | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles, frozen at `bff9964` and repaired
in the spine at `939a8ed` and `98bdd6d`; unit tests of every unit against
the model and four named runs of the AHB-Lite slave in the fabric reset;
the self-checking top-level bench; coverage above 90% at both levels and
the mutant quotas, in CI; the four-state reset check; constraints for both
levels and both modes; the flow stages from synthesis to GDS and views for
both levels (`make tile-final tile-views`, `make top-final handoff`),
which both levels have run through; the tile's sign-off, open only on size;
the top's 32 scan chains and the scan shift simulation; the own checks of
flat timing, skew, SLVT share, channels, outline, cell count and summed IR
drop (`make signoff-own`); and CI.

Open:

- `make signoff` from a clean checkout has not run to its end on the
  current flow: the top of run top_route_10 (flow of `fda612d`) had not
  finished its detailed route when these figures were written. The
  detailed route (about four hours), the final stages and one full
  sign-off run of the top are next.
- Top sign-off (run top_signoff_06, SIGNOFF FAIL). The run was started
  before `make vectors`, so seven checks failed on missing files; they
  pass in separate runs on the same databases, but no single full run
  shows them passing with the rest. levels failed on the tile's earlier
  run; after the tile's run on the current RTL (tile_signoff_07) it stays
  open on the tile's size.
- Setup: -11.7 ps at SS on three endpoints, `llr_tready` into the merge's
  output clock gate, after the Vt swaps took the routed top from -79.8 ps;
  in shift mode -27.1 ps at `u_tile[11]/scan_en` (-623.4 ps before the
  stage that rebuilt the `scan_en` tree, run top_route_08).
- Hold: -92.9 ps at FF on 13 endpoints, worst on the RE port registers
  `u_ingress/back_data[1]`, `[4]` and `[115]`. Each RE input needs a
  median of six hold buffers at FF, where the capture clock, late by the
  5% derate, reaches the port registers up to 113 ps after the ports'
  reference register. Those buffers crowd the ingress, legalization moved
  cells by up to 69 um there, and the three registers' D pins were left
  with slews of about 0.6 to 0.7 ns at global route. The flow now places
  the spine at a density of 0.45 to leave room for them (run
  top_route_09, which has not been routed). No stage after detailed routing adds
  hold cells.
- Routing: 15 router violations (10 shorts, 5 spacing) in one window at x
  338 to 355 um, y 132 to 139 um, where the inverter's cells cover up to
  90% beside the ingress; they fail routing, LVS (shorts) and drc. The
  clean-up stage was not run on the patched database, since each of its
  rounds takes about 80 minutes at this size, and it did not clear an
  earlier hotspot (run top_route_07).
- Slew on two pins (0.363 ns on a merge scan link, 0.323 ns on an ingress
  D pin, against 0.32 ns), `scan_en` without a buffer at its port, and port
  skew 50.55 ps against 50 ps at `u_merge/llr_tvalid`.
- Skew across the hierarchy: 185.9 ps flat at SS against 100 ps; no
  measured run has reached the target.
- Size. The tile has about 68,500 placed cells against the planned
  24,000, and the block holds about 898,000 against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count). The sign-off size check, which allows 1.5 times the
  planned cells in a synthesized netlist (36,000 a tile, 27,000 in the
  top's own logic), fails at both levels with 56,455 and 47,091 cells,
  buffers and ties aside.
- Port budgets in the flow's two-corner sessions: the SDC's reference
  register is the one nearest the mean arrival at both corners, which in
  run top_grt_09 is 36 ps early at FF and 3.8 ps late at SS, so the
  repairs pad the input ports at FF beyond what sign-off needs. A
  reference register for each side of the budgets is not possible,
  because OpenSTA keeps one reference pin for a port's delays (run
  top_route_07).
- With `ahb_hready` tied to `ahb_hreadyout`, the AHB-Lite data phase's
  unknown power-up state holds itself through the fabric reset and
  completes after it as a transfer that no master presented, because the
  slave keeps every data phase pending in reset and cannot tell the two
  apart. The tied form of `make xcheck` fails on it; the driven form
  passes.
- Two mutants survive at the top, each traced as unobservable at the
  outputs; the bench's weaknesses are listed in doc/verification.rst.
- Flat timing (`make signoff-own-flat`, each tile by its netlist and
  parasitics, on the final databases of runs tile_signoff_06 and
  top_signoff_06): setup -48.8 ps at SS on the merge's clock-gate enable,
  hold -71.0 ps at FF on `u_ingress/back_data[1]`, and in shift mode setup
  -98.3 ps (TNS -248.9 ns) from `scan_en` into tile 11's clock gates,
  where the flat design also times the tile's own `scan_en` tree.

## Building and testing

The test command, run by CI, is:

    make ci

It generates the vectors, runs the model check, then in parallel the
function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`), and the tile flow through placement
with its floorplan check, `signoff run --early` on the placed tile and on the
top's synthesized netlist. It took 24 minutes on four cores of this
build machine at commit `dbbcff2`, beside the top's clock-tree and
global-route stages, against the 20 aimed at (18 minutes alone at commit
`a457a07`).

Other targets: `make unit`, `make bench`, `make xcheck` (and
`xcheck-fault`), `make tile-place`, `make tile-final tile-views`,
`make top-place`, `make top-final handoff`, `make scan-shift`,
`make signoff-own`, and `make signoff`, which rebuilds both levels from a
clean checkout to GDS and runs `signoff` and the own checks. It runs each
step whether or not an earlier one failed, so that a failed top build
leaves the tile's sign-off standing, and fails at the end if any step
failed.

The patch stage that carried an RTL change into a routed top
(`flow/scripts/top_patch.tcl`, `netlist_patch.py` and `netlist_json.sh`,
with `flow/top/layout_base.patch`) is kept but is not part of the build or
CI, since the top is laid out from the current RTL again. Its make rules
are those of commit `4836a2c`.

Tools: `signoff` (the project's sign-off command, installed on the machine),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, gcc and make.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface manual, design review, verification |
| model/ | C reference model, double-precision check, vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit tests, scan shift testbench, a behavioural clock-gate model for own simulations |
| tests/ | bench scenarios, the four-state check's bench and fault inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and the OpenROAD stages of both levels |
| signoff/, designs/ | sign-off configurations and design descriptions |
| runs/ | table of runs, run records and layout pictures |
| scripts/ | bench and unit-test runners, floorplan checks, GDS writer, scan shift simulation, own checks |
