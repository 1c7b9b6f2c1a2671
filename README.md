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

The design is **not signed off**. The tile is: it passed a full `signoff`
run (run tile_signoff_03, SIGNOFF PASS). The RTL, the reference model, the
testbench and the flow through clock trees, routing, GDS and views exist
for both levels, and the RTL is frozen at commit `bff9964`, with one change
since, which arms a tile assertion later for the top's gate-level
simulation (the specification, section RTL freeze). The top was routed once
without router markers from a global route that missed setup by 87.8 ps and
hold by 157.5 ps (run top_route_01), streamed to GDS with the tile's merged
in, and given its hand-off views; its first full `signoff` run (run
top_signoff_01) reported every check but drc, which never ended: the build
machine was replaced while it ran, and every database of those runs was
lost. The tile was then built again from an empty folder. The top, with
its clock tree balanced a second time on a global route and a last repair
round routed incrementally, reaches global route against the routed tile's
views at setup -14.7 ps and hold +3.6 ps (run top_grt_07); that database
has not been routed in detail. What follows says which figures come from
which run.

## Targets and results

Figures come from the runs named. The tile's come from run
tile_signoff_03 (`signoff run signoff/irc_tile.toml --record`) on the tile
of run tile_route_04, built on the flow of commit `0c33115` and streamed to
GDS with the writer of commit `8d52ec0`, which also reads the SLVT
layouts. The routed top's come from runs top_route_01 and
top_signoff_01, on the flow of commits `c2b2cae` and `6ea314a`, with the
tile of run tile_route_03, and their own checks read both final databases
of that time; run top_signoff_01 gives no verdict and wrote no record. The
top's figures at global route come from run top_grt_07, on the flow of
commit `d8f67f6`. The RTL is
that of commit `bff9964` and the bench that of commit `a19d3a7`; the run
records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +19.0 ps routed (sign-off) | run tile_signoff_03 |
| compute clock at SS, top | 1.0 GHz | routed: WNS -103.3 ps, 494 of 25,314 endpoints (sign-off, tile by its views); -107.1 ps flat; -87.8 ps at global route; with the current flow, not routed: -14.7 ps at global route (TNS -17.3 ps, two clock-gate enables), -67.1 ps before repair | runs top_signoff_01, top_route_01, top_grt_07; `make signoff-own-flat` |
| hold at FF | no violation | tile +2.8 ps routed (sign-off); top routed -127.8 ps at FF and -172.1 ps at SS (sign-off), -128.9 ps flat at FF in both modes; with the current flow, not routed: +3.6 ps at global route, -51.1 ps before repair | runs tile_signoff_03, top_signoff_01, top_grt_07; `make signoff-own-flat` |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained and met at placement | run top_place_05 |
| compute-clock skew across the hierarchy | 100 ps | 337.8 ps on the flat routed design (453.4 ps between launch and capture pairs); the tile's clocks check passes (run tile_signoff_03) | `make signoff-own-skew` on the final databases of runs tile_route_03 and top_route_01; run tile_signoff_03 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | 0% at both levels routed; the top's setup repair now swaps to SLVT: 215 of 69,137 cells (0.31%) at global route | `make signoff-own-layout` on the final databases of runs tile_route_03 and top_route_01; run top_grt_07 |
| placed cells | about 402,000 | 893,911: the tile twelve times and the routed top | same |
| channels, outline | at most 10 um, 4:1 | 9.774 um, 4.000; tile utilization 61.3% | same |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, DRC, LVS, routing, gatesim, timing and IR among them; 20.3 mW | run tile_signoff_03 |
| top sign-off | SIGNOFF PASS | no verdict: drc had checked 102 of 490 windows when the build machine was replaced, and the run and its databases were lost; failed: slack, electrical (slew), gatesim (a tile assertion at the first edge; with the RTL change that arms it after eight reset cycles, `--only gatesim` passed 20 of 20), equiv and rtl (tile scan inputs, stitched after synthesis: with them held at 0 in the comparison, `--only equiv` passed; rtl also 1,728 registers, which the top's synthesis now keeps under their RTL names), ir, clocks (port skew, clock slew); passed: lock, size, design, structure, placement, grid, crossings, bench, parasitics, macros, corners, coverage, power, lvs, exceptions, constrained, sdc, routing, mutants | run top_signoff_01 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20%; top VDD 2.10%, VSS 9.80% at one spine cell routed, VDD 1.00% and VSS 1.30% with the current grid rebuilt on that routed top | runs tile_signoff_03, top_signoff_01, top_ir_01 |
| bench | every run passes | 10 of 10, about 20 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.1% and 93.9% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass on the routed tile of run tile_route_04 (7,005 flops); top 32 chains pass on the final top of run top_route_01 (94,747 scan flops) | `make scan-shift` |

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

- Top sign-off (run top_signoff_01): every check but drc reported; drc had
  checked 102 of 490 windows in an hour at six jobs when the build machine
  was replaced, so the run has no verdict and wrote no record, and the
  routed top is lost. Setup
  misses by 103.3 ps at SS, hold by 172.1 ps at SS and 127.8 ps at FF,
  slew by 862 pins behind constant inverters (fixed in the place stage, not
  routed). Every gate-level simulation stopped at the first edge on the
  tile RTL's factor-bank assertion, which random starting values tripped
  before the reset had acted; the assertion is now armed after eight reset
  cycles, and gatesim alone then passed 20 of 20. Static IR drop reads 2.10% on VDD and
  9.80% on VSS (the spine rails on the tiles' halo edge had no vias; the
  floorplan's grid now reaches them, with 1.00% and 1.30% in a trial on
  that routed top, run top_ir_01), port
  skew 104.2 ps against 50, clock slew 318.6 ps behind the inverter's
  multiplier gate, and equiv and rtl differed on the tiles' scan inputs
  (stitched after synthesis; now held at 0 in the comparison, with which
  `--only equiv` passes), rtl also on 1,728 spine registers whose netlist
  names do not follow the RTL's. Each is a row in `signoff/pending`. The
  top was routed from a global route that missed by 87.8 ps (setup) and
  157.5 ps (hold), to reach this first full run; its detailed route took
  4 h 59 min on 10 threads and ended with no violations (run
  top_route_01). The global route of run top_grt_05 was routed in detail
  too (run top_route_02); three router violations were left after 5 h
  30 min when this README was written, and its final stage and sign-off
  run had not started.
- Top timing at global route. The flat skew of the routed top was
  337.8 ps against 100 ps. The clock-tree stage sizes the gates to ICGx4,
  clones gates whose registers spread over 60 um, gives far tile clock
  pins repeaters, moves late gates up the tree and delays early ones (runs
  top_grt_02 to top_grt_04). Since the tree's branches come out slower on
  routed wires than on the estimated ones that it is balanced on, a stage
  of its own balances the gates and tile clock pins again on a first
  global route; since each full global route moved setup by about 37 ps
  against the repaired figure, the last repair round is routed
  incrementally, so that the clock keeps its routes (run top_grt_07). Built
  so against the routed tile's views, the top reads setup -14.7 ps (TNS
  -17.3 ps, two clock-gate enables fed from `llr_tready`) and hold +3.6 ps
  at global route, with 215 SLVT cells (0.31%). That database has not been
  routed in detail. Open causes: the gate that `llr_tready` enables is
  clocked 60 to 135 ps ahead of its registers; the RE input buffers are
  legalized into the channels beside the north tiles, away from their
  pins; and `u_merge/llr_tvalid` hangs with eight other registers on a
  long-wire buffer in its leaf net, 58 ps after the LLR port registers'
  median on the tree's estimate, where port skew allows 50 ps. Two trials
  of run top_grt_07 are not in the flow: balancing the ungated registers'
  leaves as well made the late ones later, and moving the RE input buffers
  under their pins left the port paths short of hold, whose repair then
  broke setup (-222.3 ps at the clock tree).
- Size. The tile has about 68,500 placed cells against the planned 24,000 and the routed
  spine about 84,000 with its scan-link and hold cells, against 18,000, so
  the block holds about 894,000 cells against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count).
- The tree builder dropped one clock gate's CLK pin in the tile in every
  earlier trial. The clock tree stage joins such pins again, and the repair
  stage on the routed database does too; in run tile_route_04 both found
  none.
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst, as is a reset
  weakness of the AHB-Lite slave's data-phase register.
- Own checks on the final databases of runs tile_route_03 and
  top_route_01, which are lost: SLVT share, channels, outline and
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
