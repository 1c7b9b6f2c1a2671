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
levels, and the RTL is frozen at commit `bff9964` (the specification,
section RTL freeze). The tile is routed without router markers, streamed to
GDS, has its views, and has been through two full `signoff` runs; the second
(run tile_signoff_02) misses only slew behind 13 tie-driven inverters,
listed in `signoff/pending`. The top has a clock trunk, its tree and a
global route without overflow, but the global-route stage crashed after its
repairs, so the top has not been routed or through a full `signoff` run;
the top's routing and sign-off are the open work. What follows says which
figures come from which run.

## Targets and results

Figures come from the runs named, on the flow of commit `a02ef60` (tile) and
`c2b2cae` (top's placement, tree and global route), the RTL of commit `bff9964` and the bench of
commit `a19d3a7`; the run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +17.6 ps routed (sign-off) | run tile_signoff_02 |
| compute clock at SS, top | 1.0 GHz | WNS -1.1 ps at placement (within 5% of the period), -5.3 ps on the latest placement; -20.7 ps after the clock tree; -87.8 ps at global route; not routed | runs top_place_05, top_route_01 |
| hold at FF | no violation | tile +7.7 ps routed (sign-off); top -122.9 ps after the clock tree, -157.5 ps at global route after repair | runs tile_signoff_02, top_route_01 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained and met at placement | run top_place_05 |
| compute-clock skew across the hierarchy | 100 ps | not measured on the flat design (no routed top); in the tile 44 ps (sign-off); at the top's tree the tiles' clock pins spread 65 ps before balancing, and the spine's registers at SS arrive about 1,060 ps after the pin, gated branches within 60 ps of the ungated mean | runs tile_signoff_02, top_route_01 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | 0% at both levels | `make signoff-own-layout` with OWN_TILE_DB and OWN_TOP_DB set to the routed tile of run tile_route_03 and the top's clock tree database of run top_route_01 |
| placed cells | about 402,000 | 878,906: the tile twelve times and the top before its 10,679 scan-link delay cells | same |
| channels, outline | at most 10 um, 4:1 | 9.774 um, 4.000; tile utilization 61.3% | same |
| tile sign-off | SIGNOFF PASS | FAIL: electrical (slew), and two checks that fail only on pending rows that no longer fail, since removed; 24 checks pass, DRC, LVS, routing, gatesim and timing among them; 20.4 mW | run tile_signoff_02 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.19%; top not measured | run tile_signoff_02 |
| bench | every run passes | 10 of 10, about 20 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.1% and 93.9% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass on the routed tile of run tile_route_03 (7,005 flops); top 32 chains passed on an earlier placed top | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles, frozen at `bff9964`; unit tests of
every unit against the model; the self-checking top-level bench; coverage
above 90% at both levels and the mutant quotas, in CI; the four-state reset
check; constraints for both levels and both modes; the flow stages from
synthesis to GDS and views for both levels (`make tile-final tile-views`,
`make top-final handoff`), which the tile has run through and the top up
to global route; the tile's timing at sign-off (setup +17.6 ps,
hold +7.7 ps); the top's 32 scan chains and the scan shift simulation; the
own checks of flat timing, skew, SLVT share, channels, outline, cell count
and summed IR drop (`make signoff-own`); and CI.

Open:

- Tile sign-off: slew. 13 inverters and buffers whose input is a tie cell
  drive 1,317 multiplier inputs (1,338 pins over 0.32 ns, worst 1.841 ns at
  SS; run tile_signoff_02). The flow now replaces them by tie cells
  after placement, ahead of `repair_tie_fanout`; the tile has not been
  routed with it yet. Done as a repair on the routed database instead, the
  router stopped twice on a flop pin without access point (DRT-1231).
- Top: not routed, no full `signoff` run, so the flat timing, flat skew,
  summed IR drop and the top's scan shift on final netlists have not run.
  The top's global-route stage crashed once (signal 11, delay cells made
  before the router's incremental mode) and stopped once on GRT-0229
  (repairs inside it); it now repairs first and routes the whole top again,
  and that run ended with a global route without overflow at setup
  -87.8 ps and hold -157.5 ps on its parasitics (run top_route_01), too far
  from the margins to start detailed routing.
- Top clock tree. A trunk of six BUFx24 carries `core_clk` to the die's
  centre, delay cells follow early clock gates and tile clock pins, and the
  tree builder's clock rules are taken off before global routing (they made
  the router drop them net by net for over an hour). The tree still has
  long single wires repaired by buffers and gated branches whose ICG
  enables miss setup; hold after the tree at FF missed by up to 141 ps,
  mostly on scan links between branches, which now get delay cells at SI
  (5,894 links, 10,679 HB4 cells) ahead of hold repair.
- Size. The tile has 67,500 placed cells against the planned 24,000 (ties
  and scan port buffers added 2,500 since the last count) and the spine
  about 55,000 before the 10,679 scan-link delay cells, against 18,000, so
  the block holds about 876,000 cells against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count).
- The tree builder dropped one clock gate's CLK pin in the tile in every
  trial. The clock tree stage joins such pins again, and the repair stage
  on the routed database does too.
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst, as is a reset
  weakness of the AHB-Lite slave's data-phase register.
- The own layout check ran on the routed tile and the top's clock tree
  database (placed cells fail: 878,906 against 402,000); flat timing, flat
  skew and summed IR drop need the top's final database and have not run.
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
