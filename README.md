# Lipari-IRC

Lipari-IRC is the widely-linear interference-rejection combiner of an LTE/NR
handset modem, built as one ASAP7 hard macro at 1.0 GHz. For every bundle of
four resource blocks it estimates the interference-plus-noise covariance from
the DMRS residuals, whitens each data RE with the inverse Cholesky factor of
that covariance, solves the rank-1 widely-linear 2x2 real system and gives
8-bit max-log LLRs to the LDPC decoders. The macro, `irc_top`, holds twelve
copies of the hardened partition `irc_tile` in two rows and the spine logic
between them.

![irc_top final, twelve tiles and the spine, after the shift-mode Vt swaps (run top_route_11, signed off in run top_signoff_10)](runs/top_signoff_10.png)

The design is **not signed off**. Both levels were built by the flow as
it stands at commit `f334f3a`, whose stage stamps match every stage's
recorded inputs (runs top_route_10 and top_route_11), and signed off in
the order that `make signoff` uses: the tile in run tile_signoff_09,
SIGNOFF OPEN on size alone with the figures of run tile_signoff_06, and
the top in run top_signoff_10, SIGNOFF OPEN, where 25 checks pass and
size, slack, clocks and levels are open. The top's detailed route ended
with no violation, and routing, LVS, drc, slew, capacitance and the port
buffers pass; so do setup in both modes at every corner (+5.2 ps in
func mode and +324.8 ps in shift mode at SS), the bench, coverage, mutants
and gate-level simulation in the same run. The top's misses, each a row
in `signoff/pending`: hold at FF by 6.1 ps on 24 endpoints, port skew of
81.0 ps against 50 ps, the synthesized cell count of both
levels, and the levels check, which stays open while the tile is open.
`make signoff` ran each of its steps on this machine, the top's stages in
two sessions (make restarts at the stage whose inputs changed), and exits
non-zero on the listed misses of the own checks (flat timing, skew,
placed cells) and of the tied form of `make xcheck`. On the flow of
commit `4903488`, which shares repeated code between stages, both levels
were built again from an empty folder (run top_route_13): every stage of
the tile and of the top up to the clean-up after the detailed route gave
the figures of runs top_route_10 and top_route_11, and the tile's
sign-off those of run tile_signoff_09 (run tile_signoff_10); the top's
Vt-swap and final stages of the default flow were not run again on that
flow.

## Targets and results

The tile's figures come from run tile_signoff_09 (`signoff run
signoff/irc_tile.toml -j 14 --record`) on the tile built from an empty
folder in run top_route_10; they equal those of run tile_signoff_06. The
top's come from run top_signoff_10 (`signoff run signoff/irc_top.toml -j
13 --record`) on the final top of run top_route_11, against the tile's
final views. The own checks, the scan shift simulation and `make xcheck`
ran on the same databases and RTL. All figures are of commit
`f334f3a`'s flow and RTL (the RTL of `98bdd6d`). The run records are in
`runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +19.0 ps routed (sign-off); shift mode +5,487.8 ps with `scan_en` timed | run tile_signoff_09 |
| compute clock at SS, top | 1.0 GHz | met: WNS +5.2 ps in func mode and +324.8 ps in shift mode with `scan_en` timed (sign-off); shift mode read -562.1 ps before the shift-mode Vt swaps (run top_signoff_08) | run top_signoff_10 |
| hold at FF | no violation | tile +2.8 ps (sign-off); top -6.1 ps at FF on 24 endpoints in func mode (52.6 ps in all), worst a scan link into `u_merge/read_index[2]/SI`; TT and SS pass | runs tile_signoff_09, top_signoff_10 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained; setup met on the ports; hold missed on two RE port registers by 5.8 and 4.9 ps | run top_signoff_10 |
| compute-clock skew across the hierarchy | 100 ps | 204.3 ps on the flat routed design (274.5 ps between launch and capture pairs); the top's port skew is 81.0 ps at SS against 50 ps | `make signoff-own-skew`; run top_signoff_10 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | tile 0%, top 0.80%, 0.07% of all placed cells | `make signoff-own-layout` |
| placed cells | about 402,000 | 898,360: the tile twelve times and the final top | same |
| synthesized cells (sign-off size check) | at most 1.5 times the plan: 36,000 a tile, 27,000 in the top's own logic | missed: tile 56,455, top 47,091, buffers and ties aside | runs tile_signoff_09, top_signoff_10 |
| channels, outline | at most 10 um, 4:1 | 9.882 um, 4.000; tile utilization 61.6% | `make signoff-own-layout` |
| tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, gatesim, timing in both modes and IR among them; 20.3 mW; open is size (56,455 cells against 36,000) | run tile_signoff_09 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, electrical, equiv, bench, gatesim, coverage, mutants, power and IR among them; 275 mW; open are size (47,091 cells against 27,000), slack (hold at FF), clocks (port skew) and levels (the tile is open) | run top_signoff_10 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20%; top 1.29% (9.04 mV) on VSS and 1.00% on VDD at 275 mW (sign-off ir passes); summed 1.494% | runs tile_signoff_09, top_signoff_10; `make signoff-own-ir` |
| bench | every run passes | 16 of 16 at the top | run top_signoff_10 |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.2% and 94.3% | runs tile_signoff_09, top_signoff_10 |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | same |
| four-state reset check | no unknown control output | passes with `ahb_hready` driven; fails with it tied to `ahb_hreadyout`, where the data phase's power-up state holds itself through the reset (listed weakness) | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass (7,005 scan flops); top 32 chains pass (94,758 scan flops) | `make scan-shift` |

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
which both levels have run through; the top's detailed route without
violations, and routing, LVS, drc, slew and capacitance at the top; the
tile's sign-off, open only on size; the top's 32 scan chains and the scan
shift simulation; the own checks of flat timing, skew, SLVT share,
channels, outline, cell count and summed IR drop (`make signoff-own`);
and CI.

Open:

- Top sign-off (run top_signoff_10, SIGNOFF OPEN on size, slack, clocks and levels); each miss below
  is a row in `signoff/pending`.
- Hold: -6.1 ps at FF in both modes, on 24 endpoints in func mode and 34
  in shift mode; worst the scan link from `u_bcast/fac_data[320]` into
  `u_merge/read_index[2]/SI`, then the RE port registers
  `u_ingress/back_data[402]` and `[264]`. The Vt-swap stage on the routed
  wires slowed 20 cells and then found none that it could slow without
  taking a path's setup slack under 40 ps, and no stage after the
  detailed route adds hold cells.
- Port skew: 81.0 ps at SS, 68.4 ps at TT and 60.0 ps at FF against 50 ps,
  worst `u_merge/llr_tdata[36]`. The balance stage moves the LLR port
  registers between clock leaves on the first global route's estimate,
  and the arrivals on the extracted wires differ from it. A stage of
  clock moves on the routed wires (`make top-clock-eco`, read by the Vt
  swaps with `TOP_ECO_SOURCE=clocked`) is on trial and not in the default
  flow: in run top_route_12 it took port skew to 57.0 ps at SS and
  50.3 ps at TT (FF passes), and hold to -17.0 ps at FF on 59 endpoints
  and -7.9 ps at TT, with setup met (run top_signoff_11). The moves to
  other clock nets, two of which stand at the ends of those hold misses,
  have since been taken out of the stage, and it measures the port
  registers against the mean of all of `core_clk`'s registers, the mean
  that the port budgets count from. In that form (run top_route_13) the
  stage's own figure after the moves is 47.6 ps at SS, behind the
  merge's gate clone 1, whose enable's setup allows no earlier clock.
  A sign-off run of the timing group alone on that top (run
  top_signoff_12) reads port skew within the limit at every corner:
  39.6 ps at SS, 29.5 ps at TT and 28.3 ps at FF, with setup met and hold
  -6.1 ps at FF on 18 endpoints. The stage is not yet the default, since
  no full sign-off of that top (drc, LVS, routing, power and the rest)
  has been run.
- Skew across the hierarchy: 204.3 ps flat at SS against 100 ps; no
  measured run has reached the target.
- Size. The tile has about 68,500 placed cells against the planned
  24,000, and the block holds about 898,000 against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count). The sign-off size check, which allows 1.5 times the
  planned cells in a synthesized netlist (36,000 a tile, 27,000 in the
  top's own logic), fails at both levels with 56,455 and 47,091 cells,
  buffers and ties aside. The top's levels check stays open while the
  tile is open.
- Flat timing (`make signoff-own-flat`, each tile by its netlist and
  parasitics): setup -25.7 ps at SS into `u_tile[7]/u_in/fw_data[13]`,
  and hold -15.5 ps at FF into `u_tile[1]/u_in/fw_data[22]` in both
  modes; flat setup in shift mode passes (+258.1 ps).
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
- After the top's last repair round before the route, 6,020 nets carry
  repeated guides, copies of boxes that the net's route already holds;
  why the router's incremental mode repeats them was not found (run
  top_route_11).
- Two mutants survive at the top, each traced as unobservable at the
  outputs; the bench's weaknesses are listed in the verification notes, section Weaknesses of the bench.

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
