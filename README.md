# Lipari-IRC

Lipari-IRC is the widely-linear interference-rejection combiner of an LTE/NR
handset modem, built as one ASAP7 hard macro at 1.0 GHz. For every bundle of
four resource blocks it estimates the interference-plus-noise covariance from
the DMRS residuals, whitens each data RE with the inverse Cholesky factor of
that covariance, solves the rank-1 widely-linear 2x2 real system and gives
8-bit max-log LLRs to the LDPC decoders. The macro, `irc_top`, holds twelve
copies of the hardened partition `irc_tile` in two rows and the spine logic
between them.

![irc_top routed, twelve tiles and the spine (run top_route_03)](runs/top_route_03.png)

The design is **not signed off**. The tile is: it passed a full `signoff`
run again after the build machine was replaced and both levels were
rebuilt from an empty folder (run tile_signoff_05, SIGNOFF PASS, the same
figures as runs tile_signoff_03 and tile_signoff_04). The RTL, the
reference model, the testbench and the flow through clock trees,
routing, GDS and views exist for both levels, and the RTL is frozen at
commit `bff9964`, with one change since, which arms a tile assertion
later for the top's gate-level simulation (the specification, section
RTL freeze). The last full `signoff` run of the top (run top_signoff_03,
on the routed top of run top_route_03) gave SIGNOFF FAIL: setup, drc,
LVS, routing, IR drop and the logic checks pass; hold, slew,
capacitance, the port skew of one register, clock slew on long clock
leaves and one scan link failed, and the run lacked its record row. Each
open miss is a row in `signoff/pending`. The flow now works on those
causes before routing: the clock-tree stage splits the long clock
leaves, moves the LLR port register and delays the tiles' clock pins to
the spine's registers, the scan stitching keeps each synchronizer's
stages together, and the repairs at global route work to hold and slew
margins (runs top_cts_04, top_grt_08). The rebuilt top repeats run
top_grt_08 at global route (run top_grt_09: setup +1.3 ps, hold -25.3 ps
on one input port, which a session with FF alone reads at +10.6 ps). Its
detailed route (run top_route_06) was still running when this README was
written, at 2 router violations after its 50th pass, so none of its
figures are below. What
follows says which figures come from which run.

## Targets and results

Figures come from the runs named. The tile's come from runs
tile_signoff_03 to tile_signoff_05 (`signoff run signoff/irc_tile.toml
--record`), which gave the same figures on the tiles of runs tile_route_04,
tile_route_05 and top_grt_09's rebuild, built on the flow of commit
`0c33115` (the rebuilds at commits `91f59d3` and `781c8c6`, whose tile
stages are the same) and
streamed to GDS with the writer of commit `8d52ec0`, which also reads the
SLVT layouts. The routed top's come from runs top_route_03 and top_signoff_03
(the full sign-off run; run top_signoff_02 on the same database lacked
drc) on the flow of commit `84f7580`, with the tile of run tile_route_04
by its routed views, and the own checks named read both final databases
of that time. Figures
marked run top_signoff_01 or top_route_01 come from the first routed top,
on the flow of commits `c2b2cae` and `6ea314a`, whose databases are lost.
The RTL is that of commit `bff9964` and the bench that of commit
`a19d3a7`; the run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +19.0 ps routed (sign-off) | runs tile_signoff_03 to tile_signoff_05 |
| compute clock at SS, top | 1.0 GHz | met: setup passes in both modes at every corner (sign-off); -76.1 ps on the extracted wires before the Vt swaps; -32.3 ps in flat timing on a factor-broadcast path into tile 6 | runs top_signoff_03, top_route_03 |
| hold at FF | no violation | tile +2.8 ps routed (sign-off); top -37.6 ps at FF, 157 endpoints, and -9.1 ps at SS (sign-off), tile token outputs into the merge's column registers; -45.2 ps on the same path in flat timing | runs tile_signoff_03, top_signoff_03 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained and met at placement | run top_place_05 |
| compute-clock skew across the hierarchy | 100 ps | 224.1 ps on the flat routed design (323.7 ps between launch and capture pairs); the tile's clocks check passes (run tile_signoff_03) | `make signoff-own-skew` on the final databases of runs tile_route_04 and top_route_03; run tile_signoff_03 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | tile 0%, top 0.61%, 0.05% of all placed cells | `make signoff-own-layout` on the final databases of runs tile_route_04 and top_route_03 |
| placed cells | about 402,000 | 890,849: the tile twelve times and the routed top | same |
| channels, outline | at most 10 um, 4:1 | 9.882 um, 4.000; tile utilization 61.6% | same |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, DRC, LVS, routing, gatesim, timing and IR among them; 20.3 mW | runs tile_signoff_03 to tile_signoff_05 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: drc, LVS, routing, setup, IR drop, power, gatesim (20 of 20), rtl, equiv, coverage and mutants among 25 checks that pass; open slack (hold), electrical (slew on 486 pins at SS, capacitance on one pin), clocks (port skew of one register, clock slew on 208 pins at TT) and crossings (one scan link from a synchronizer's first stage); record failed (run made without `--record`) | run top_signoff_03 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20%; top VDD 1.00%, VSS 1.29% at 271 mW (sign-off ir passes); summed 1.494% | runs tile_signoff_03, top_signoff_03; `make signoff-own-ir` |
| bench | every run passes | 10 of 10, about 20 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.1% and 93.9% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass on the routed tile of run tile_route_04 (7,005 flops); top 32 chains pass on the final top of run top_route_03 (94,741 scan flops) | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles, frozen at `bff9964`; unit tests of
every unit against the model; the self-checking top-level bench; coverage
above 90% at both levels and the mutant quotas, in CI; the four-state reset
check; constraints for both levels and both modes; the flow stages from
synthesis to GDS and views for both levels (`make tile-final tile-views`,
`make top-final handoff`), which both levels have run through; the tile's sign-off (SIGNOFF PASS, run
tile_signoff_03); the top's 32 scan chains and the scan shift simulation; the
own checks of flat timing, skew, SLVT share, channels, outline, cell count
and summed IR drop (`make signoff-own`); and CI.

Open:

- Top sign-off (run top_signoff_03, on the routed top of run
  top_route_03, every check in one run): SIGNOFF FAIL. drc passes on the
  490 sampled windows, with nothing beyond the rule classes that a stock
  block breaks; setup, routing, LVS, IR drop, power, rtl and equiv pass.
  Hold misses by 37.6 ps at FF on 157 endpoints, where the tiles' token
  outputs reach the merge's column registers about 310 ps after the
  tile's clock; slew misses on 486 pins at SS (the dealer's stage-1
  gate's scan enable at 650 ps, the RE data registers up to 471 ps) and
  capacitance on one; one scan link leaves a synchronizer's first stage
  for tile 0's scan input, which the crossings check rejected (it passed
  in the stopped run top_signoff_04 after the scan relinks, and the
  stitching now keeps the stages together); port skew
  misses on `u_merge/llr_tvalid` (77.9 ps against 50 ps at SS); and clock
  slew misses on 208 pins at TT (260 ps against 60 ps). The record check
  fails because the run was made without `--record`. Each miss is a row
  in `signoff/pending`.
- Repair after routing. The repair stage on the routed database
  (`flow/scripts/top_repair.tcl`, now only by `make top-final
  TOP_ECO_SOURCE=repaired`) relinked the scan chains, moved the port
  register's clock and inserted 376 slew and 724 hold buffers on run
  top_route_03's extracted wires. The router could not route the touched
  nets alone (run top_repair_01), and the full second route (2 h 29 min,
  run top_route_04) took hold from -37.6 to -20.5 ps but setup from
  -76.1 to -295.2 ps, -116.8 ps after the Vt swaps. Its paths were lost
  with the build machine before they were read, so the setup loss is
  not explained. The default flow now goes from the detailed route to
  the Vt swaps.
- Clock tree and skew. The clock-tree stage cuts every clock net's pins
  into groups of at most 40 um behind their own buffers (no clock pin
  over 60 ps at SS on estimated wires, run top_cts_04). A flat estimate
  of the clock-tree stage showed the spine's registers clocked about
  75 ps after the tiles', the cause of the hold misses into the merge and
  of the flat setup miss into the tiles; the stage now delays the tiles'
  clock pins by that offset, read from the tile's view (73.3 ps in run
  top_grt_08). After the balancing stage's first global route the tiles
  read 35 ps after the spine's registers instead. The flat skew
  estimate of run top_cts_04, before that change, was 238.8 ps, with the
  spine's own registers spread over 161 ps; the 100 ps target is not
  reached by any measured run.
- Top routing. Run top_route_05 (detailed route of run top_grt_08) was
  stopped with the build machine during its 10th pass. Run top_route_06
  routes the same database again on fourteen threads and repeats its
  counts; it reached 2 router violations by its 33rd pass and kept them
  through its 50th, when this README was written. Nearly all of its
  violations lay in a 40 x 20 um window at the spine's centre by the
  merge, at 66% cell area, where 1,241 of its 3,729 cells are hold
  buffers from the 50 ps hold uncertainty that the repairs before
  routing put on the registers fed by the tiles. Every one of the top's
  10,496 hold buffers is a BUFx2: the resizer's buffer pruning keeps the
  freed HB delay cells out. A further 2,042 hold buffers sit behind the
  input ports, because with both corners loaded the flow's sessions read
  the port budgets' reference latency at FF 36 ps early (run
  top_route_06); sign-off, one corner a session, does not. A new stage
  routes the nets that the detailed route leaves with violations again
  (`flow/scripts/top_route_clean.tcl`); it has not run yet. The Vt-swap
  stage, which now also gives the data cells of paths under 5 ps of hold
  slack their RVT twins where setup allows, the final stage and a full
  `signoff run --record` of the top follow.
- Earlier top runs: the first routed top (runs top_route_01 and
  top_signoff_01) missed setup by 103.3 ps and hold by 172.1 ps and had
  static IR drop of 2.10% (VDD) and 9.80% (VSS) before the grid reached
  the spine rails on the tiles' halo edge; its drc never finished. Run
  top_route_02, of an older global route, was stopped by the end of its
  build session with one router violation left.
- Clocking. The clock-tree stage sizes the gates to ICGx4, clones gates
  whose registers spread over 60 um, gives far tile clock pins repeaters,
  moves late gates up the tree and delays early ones, balances them again
  on a first global route, and routes the last repair round incrementally
  (runs top_grt_02 to top_grt_07). The gate that `llr_tready` enables is
  clocked well ahead of its registers; an RTL change that took
  `llr_tready` to the registers' data enables instead made setup worse
  (-202.7 ps at the clock tree, run top_cts_02), so the gate takes its LVT
  twin on the routed top. Trials of run top_grt_07 not in the flow:
  balancing the ungated registers' leaves as well, and moving the RE input
  buffers under their pins.
- Size. The tile has about 68,500 placed cells against the planned 24,000 and the routed
  spine about 69,000 with its scan-link and hold cells, against 18,000, so
  the block holds about 891,000 cells against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count).
- The tree builder dropped one clock gate's CLK pin in the tile in every
  earlier trial. The clock tree stage joins such pins again, and the repair
  stage on the routed database does too; in run tile_route_04 both found
  none.
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst, as is a reset
  weakness of the AHB-Lite slave's data-phase register.
- Own checks on the final databases of runs tile_route_04 and
  top_route_03: SLVT share, channels, outline, tile utilization and the
  summed IR drop (1.494%) pass; placed cells fail (890,849 against
  402,000) and flat skew fails (224.1 ps against 100 ps). Flat timing
  reads setup -32.3 ps at SS (TNS -184.4 ps), on a factor-broadcast path
  into tile 6 that the top's sign-off, reading the tile by its views,
  passes, and hold -45.2 ps at FF in both modes on the merge's column
  registers, 7.6 ps worse than the sign-off's view-based figure; shift
  setup passes (+630.0 ps). The scan shift simulation passes on all 32 of
  the top's chains.
- No locked limit was found to misstate the requirements.

## Building and testing

The test command, run by CI, is:

    make ci

It generates the vectors, runs the model check, then in parallel the
function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`), and the tile flow through placement
with its floorplan check, `signoff run --early` on the placed tile and on the
top's synthesized netlist. It took 20 minutes on four cores of this
build machine at commit `4c22832`, beside a detailed route of the top,
against the 20 aimed at (18 minutes alone at commit `a457a07`).

Other targets: `make unit`, `make bench`, `make xcheck` (and
`xcheck-fault`), `make tile-place`, `make tile-final tile-views`,
`make top-place`, `make top-final handoff`, `make scan-shift`,
`make signoff-own`, and `make signoff`, which rebuilds both levels from a
clean checkout to GDS and runs `signoff` and the own checks.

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
