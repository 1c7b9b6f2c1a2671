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
levels, and the RTL is frozen at commit `bff9964`, with one change since,
which arms a tile assertion later for the top's gate-level simulation (the
specification, section RTL freeze). The tile is routed without router markers, streamed to
GDS, has its views, and has been through two full `signoff` runs; the second
(run tile_signoff_02) misses only slew behind 13 tie-driven inverters,
listed in `signoff/pending`. The top is routed without router markers from
a global route that missed setup by 87.8 ps and hold by 157.5 ps (run
top_route_01), filled, streamed to GDS with the tile's merged in, and has its
hand-off views; its first full `signoff` run (run top_signoff_01)
reported every check but drc, which had not ended at this commit. A trial of a new clock-tree stage for
the top (gate sizing and cloning) took the misses at global route to -69.6 ps and -93.3 ps (run top_grt_02),
but its stage stopped before writing its database. What follows says which figures come
from which run.

## Targets and results

Figures come from the runs named, on the flow of commit `a02ef60` (tile),
`c2b2cae` (top's placement, tree and global route) and `6ea314a` (top's
detailed route and final stage), the RTL of commit `bff9964` and the bench
of commit `a19d3a7`; the run records are in `runs/`. The top's sign-off
figures come from the run of `signoff run signoff/irc_top.toml --record`
on the final top of run top_route_01 (run top_signoff_01): every check but
drc reported, and drc, at 102 of 490 windows after an hour, was still
running at this commit; the run gives no verdict and wrote no record.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +17.6 ps routed (sign-off) | run tile_signoff_02 |
| compute clock at SS, top | 1.0 GHz | routed: WNS -103.3 ps, 494 of 25,314 endpoints (sign-off, tile by its views); -107.1 ps flat; -87.8 ps at global route; a trial of the new clock-tree stage ended its global-route stage at -69.6 ps | runs top_signoff_01, top_route_01, top_grt_02; `make signoff-own-flat` |
| hold at FF | no violation | tile +7.7 ps routed (sign-off); top routed -127.8 ps at FF and -172.1 ps at SS (sign-off), -128.9 ps flat at FF in both modes; the trial stage ended at -93.3 ps at global route | runs tile_signoff_02, top_signoff_01, top_grt_02; `make signoff-own-flat` |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained and met at placement | run top_place_05 |
| compute-clock skew across the hierarchy | 100 ps | 337.8 ps on the flat routed design (453.4 ps between launch and capture pairs); in the tile 44 ps (sign-off) | `make signoff-own-skew` on the final databases of runs tile_route_03 and top_route_01; run tile_signoff_02 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | 0% at both levels | `make signoff-own-layout` on the final databases of runs tile_route_03 and top_route_01 |
| placed cells | about 402,000 | 893,911: the tile twelve times and the routed top | same |
| channels, outline | at most 10 um, 4:1 | 9.774 um, 4.000; tile utilization 61.3% | same |
| tile sign-off | SIGNOFF PASS | FAIL: electrical (slew), and two checks that fail only on pending rows that no longer fail, since removed; 24 checks pass, DRC, LVS, routing, gatesim and timing among them; 20.4 mW | run tile_signoff_02 |
| top sign-off | SIGNOFF PASS | no verdict yet: drc had checked 102 of 490 windows in an hour at six jobs when this commit was made, about four hours short of its end, so the run has written no record; failed so far: slack, electrical (slew), gatesim (a tile assertion at the first edge; with the RTL change that arms it after eight reset cycles, `--only gatesim` passes 20 of 20), equiv and rtl (tile scan inputs, stitched after synthesis: with them held at 0 in the comparison, `--only equiv` passes; rtl also 1,728 registers), ir, clocks (port skew, clock slew); passed so far: lock, size, design, structure, placement, grid, crossings, bench, parasitics, macros, corners, coverage, power, lvs, exceptions, constrained, sdc, routing, mutants | run top_signoff_01 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.19%; top VDD 2.10%, VSS 9.80% at one spine cell | runs tile_signoff_02, top_signoff_01 |
| bench | every run passes | 10 of 10, about 20 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.1% and 93.9% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass on the routed tile of run tile_route_03 (7,005 flops); top 32 chains pass on the final top of run top_route_01 (94,747 scan flops) | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles, frozen at `bff9964`; unit tests of
every unit against the model; the self-checking top-level bench; coverage
above 90% at both levels and the mutant quotas, in CI; the four-state reset
check; constraints for both levels and both modes; the flow stages from
synthesis to GDS and views for both levels (`make tile-final tile-views`,
`make top-final handoff`), which both levels have run through; the tile's timing at sign-off (setup +17.6 ps,
hold +7.7 ps); the top's 32 scan chains and the scan shift simulation; the
own checks of flat timing, skew, SLVT share, channels, outline, cell count
and summed IR drop (`make signoff-own`); and CI.

Open:

- Tile sign-off: slew. 13 inverters and buffers whose input is a tie cell
  drive 1,317 multiplier inputs (1,338 pins over 0.32 ns, worst 1.841 ns at
  SS; run tile_signoff_02). The flow now replaces them by tie cells
  after placement, ahead of `repair_tie_fanout`; the tile has not been
  routed with it yet. Done as a repair on the routed database instead, the
  router stopped four times on untouched flop pins without access point
  (DRT-1231; run tile_route_03).
- Top sign-off (run top_signoff_01): every check but drc reported; drc had
  checked 102 of 490 windows in an hour at six jobs and was still running
  at this commit, so the run has no verdict and wrote no record. Setup
  misses by 103.3 ps at SS, hold by 172.1 ps at SS and 127.8 ps at FF,
  slew by 862 pins behind constant inverters (fixed in the place stage, not
  routed). Every gate-level simulation stopped at the first edge on the
  tile RTL's factor-bank assertion, which random starting values tripped
  before the reset had acted; the assertion is now armed after eight reset
  cycles, and gatesim alone then passed 20 of 20. Static IR drop reads 2.10% on VDD and
  9.80% on VSS (one spine cell, a part of the grid not yet read), port
  skew 104.2 ps against 50, clock slew 318.6 ps behind the inverter's
  multiplier gate, and equiv and rtl differed on the tiles' scan inputs
  (stitched after synthesis; now held at 0 in the comparison, with which
  `--only equiv` passes), rtl also on 1,728 spine registers whose netlist
  names do not follow the RTL's. Each is a row in `signoff/pending`. The
  top was routed from a global route that missed by 87.8 ps (setup) and
  157.5 ps (hold), to reach this first full run; its detailed route took
  4 h 59 min on 10 threads and ended with no violations (run
  top_route_01).
- Top clock tree. The flat skew is 337.8 ps against 100 ps. At global route
  the gated branches were the cause: an ICGx1 drove each gated tree, and
  one dealer stage's registers, spread over 280 um, were clocked 200 ps
  after the next stage's. The clock-tree stage now sizes the gates to ICGx4
  and clones each gate whose registers span more than 60 um (85 gates
  become 130), and repairs hold without freeing the scan enable. Its trial
  from floorplan read setup -82.2 ps and hold -99.1 ps at the first global
  route, before repair (against -168.4 and -192.9), and ended the stage at
  -69.6 ps and -93.3 ps (against -87.8 and -157.5), but stopped on its own
  script, edited while it ran, one command before writing the database
  (run top_grt_02); it has to be run again. The trunk, delay cells after early gates and tile
  pins, and the removal of the tree builder's clock rules before global
  routing stay.
- Size. The tile has 67,500 placed cells against the planned 24,000 (ties
  and scan port buffers added 2,500 since the last count) and the routed
  spine about 84,000 with its scan-link and hold cells, against 18,000, so
  the block holds about 894,000 cells against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count).
- The tree builder dropped one clock gate's CLK pin in the tile in every
  trial. The clock tree stage joins such pins again, and the repair stage
  on the routed database does too.
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst, as is a reset
  weakness of the AHB-Lite slave's data-phase register.
- Own checks on the final databases: SLVT share, channels, outline and
  tile utilization pass; placed cells fail (893,911 against 402,000), flat
  skew fails (337.8 ps), and flat timing fails (setup -107.1 ps at SS,
  hold -128.9 ps at FF; shift-mode setup +485.2 ps). The summed IR drop
  reads the top's sign-off report, which the unfinished run has not
  written, so it has not run.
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
