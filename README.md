# Lipari-IRC

Lipari-IRC is the widely-linear interference-rejection combiner of an LTE/NR
handset modem, built as one ASAP7 hard macro at 1.0 GHz. For every bundle of
four resource blocks it estimates the interference-plus-noise covariance from
the DMRS residuals, whitens each data RE with the inverse Cholesky factor of
that covariance, solves the rank-1 widely-linear 2x2 real system and gives
8-bit max-log LLRs to the LDPC decoders. The macro, `irc_top`, holds twelve
copies of the hardened partition `irc_tile` in two rows and the spine logic
between them.

![irc_top placed, twelve tiles and the spine (run top_place_05)](runs/top_place_05.png)

The design is **not signed off**. The RTL, the reference model, the testbench
and the flow through clock trees, routing, GDS and views exist for both
levels. The tile is routed without router markers, streamed to GDS, has its
views, and has been through one full `signoff` run, which failed on four
checks (run tile_signoff_01, listed in `signoff/pending`); the top is placed
within 5% of the period, but its clock tree misses hold and it has not been
routed or signed off. What follows says which figures come from which run.

## Targets and results

Figures come from commit `6daafc1`, the tile of runs tile_route_02 and tile_signoff_01 (RTL of commit `db87152`, with the spine's assertions armed by reset in `bff9964`, bench of
`a19d3a7`) and the runs named; the run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS -18.0 ps routed, with the flow's own extracted parasitics (TNS -64.7 ps) | run tile_route_02 |
| compute clock at SS, top | 1.0 GHz | WNS -1.1 ps at placement (within 5% of the period); -54.1 ps after the clock tree and -385.1 ps at global route on an earlier placement | runs top_place_05, top_cts_01 |
| hold at FF | no violation | tile +5.1 ps routed; top +1.7 ps at placement, -103.9 ps after the tree on an earlier placement | runs tile_cts_01, top_place_05, top_cts_01 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained and met at placement | run top_place_05 |
| compute-clock skew across the hierarchy | 100 ps | not measured on the flat design yet; at the top alone, registers arrive 1,006 ps after the pin on average at SS, and a hold pair on different branches differs by 187 ps at FF | run top_cts_01 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | 0% at both levels | `make signoff-own-layout` on the placed databases |
| placed cells | about 402,000 | 762,405 (12 x 58,979 + 54,657) | same |
| channels, outline | at most 10 um, 4:1 | 9.774 um, 4.000 | same |
| tile sign-off | SIGNOFF PASS | FAIL: gatesim (since passed alone), slack, electrical, record; 23 checks pass, DRC, LVS and routing among them; 20.3 mW | run tile_signoff_01 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.19%; top not measured | run tile_signoff_01 |
| bench | every run passes | 10 of 10, about 20 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.1% and 93.9% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass on the routed tile (7,005 flops); top 32 chains pass on the placed top | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles; unit tests of every unit against the
model; the self-checking top-level bench; coverage above 90% at both levels
and the mutant quotas, in CI; the four-state reset check; constraints for
both levels and both modes; the flow stages from synthesis to GDS and views
for both levels (`make tile-final tile-views`, `make top-final handoff`); the
top's 32 scan chains and the scan shift simulation; the own checks of flat
timing, skew, SLVT share, channels, outline, cell count and summed IR drop
(`make signoff-own`); and CI.

Open:

- Sign-off. The tile's first full run failed on gatesim (the spine's
  assertions fired before reset; with the fix of commit bff9964 a gatesim
  run passes 20 of 20), setup slack (-18.0 ps), electrical (a TIEHIx1 driving 447 pins
  with a 4.38 ns slew, because the flow has no `repair_tie_fanout`; four
  unbuffered scan ports) and record. Each is a row of `signoff/pending`. The
  top has had no full run. `make signoff` builds both levels and runs every
  check and the own scripts.
- Tile timing after routing misses by 18.0 ps at SS on the solver's Gram
  accumulation (run tile_route_02), where a register behind a clock gate
  captures earlier than the ungated register that launches.
- Top clock tree. The tree builder's latency is about 1 ns, because the
  clock crosses the strip from the west pin and the register tree is delayed
  to the tiles' insertion delay, so the 5% derates cost up to 100 ps between
  branches and hold misses by 104 ps after repair (run top_cts_01). The top
  is not routed. A designed trunk to the spine's centre on M7 with a
  balanced spine tree is the next work.
- Size. The tile has about 59,000 placed cells against the planned 24,000
  and the spine about 55,000 against 18,000, so the block holds about
  762,000 cells against the planned 402,000 at the smallest tile count of 12
  (the specification, section Size and tile count).
- The tree builder dropped one clock gate's CLK pin in the tile in every
  trial. The clock tree stage joins such pins again, and a repair stage on
  the routed database does too.
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst, as is a reset
  weakness of the AHB-Lite slave's data-phase register.
- The own checks ran on the placed databases only, and the top's scan shift
  simulation on the placed top; RTL freeze is not declared.
- No locked limit was found to misstate the requirements.

## Building and testing

The test command, run by CI, is:

    make ci

It generates the vectors, runs the model check, then in parallel the
function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`), and the tile flow through placement
with its floorplan check, `signoff run --early` on the placed tile and on the
top's synthesized netlist. It takes about 35 minutes on this machine, more
than the 20 aimed at, because of the two mutant runs.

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
