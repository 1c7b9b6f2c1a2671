# Lipari-IRC

Lipari-IRC is the widely-linear interference-rejection combiner of an LTE/NR
handset modem, built as one ASAP7 hard macro at 1.0 GHz. For every bundle of
four resource blocks it estimates the interference-plus-noise covariance from
the DMRS residuals, whitens each data RE with the inverse Cholesky factor of
that covariance, solves the rank-1 widely-linear 2x2 real system and gives
8-bit max-log LLRs to the LDPC decoders. The macro, `irc_top`, holds twelve
copies of the hardened partition `irc_tile` in two rows and the spine logic
between them.

![irc_top routed, twelve tiles and the spine, repaired RTL (run top_route_08)](runs/top_route_08.png)

The design is **not signed off**. The spine's RTL was repaired at commit
`939a8ed` for six bench cases that failed on the frozen RTL (empty data
segments, 63 bubble-only beats before a segment's end, AHB-Lite at the
fabric reset's edges and at power-up, SEG_ERR after a core reset, and
TURNAROUND), and the shift mode now times `scan_en` at both levels. The
tile, whose RTL did not change, was rebuilt and run through sign-off
again (run tile_signoff_06): SIGNOFF OPEN, every check passing but the
size check, which the present limits set at 1.5 times the planned
24,000 cells. The repaired top has been laid out through two new stages
before the detailed route, which repair `scan_en` in shift mode and the
merge's `llr_tready`-steered clock-gate enables, and then routed in
detail (run top_route_08), which ended after its 33rd pass with 19
violations in one window of about 17 x 6 um in the inverter, beside the
ingress. Its clean-up, Vt-swap and final
stages and its sign-off run have not been run. The top's sign-off
figures below therefore come from the RTL before the repairs: run
top_route_07 and its full sign-off run top_signoff_05 (SIGNOFF FAIL, 24
checks passed), where setup, drc, IR drop, power, crossings, port skew,
equivalence, the bench on RTL and netlists, coverage, mutants and
gate-level simulation passed, and hold at FF and TT, slew on 23 pins,
clock slew on 7 pins and the detailed route's two violations at the
spine's centre were open. Each miss is a row in `signoff/pending`.

## Targets and results

The tile's figures come from run tile_signoff_06 (`signoff run
signoff/irc_tile.toml --record`) on the tile built from an empty folder at
commit `82fbc66`, which repeats runs tile_signoff_03 to tile_signoff_05
but for the shift mode, where `scan_en` is now timed. The top's come from
run top_signoff_05 on the final top of run top_route_07, built by the
flow of commit `7c124c3` from the RTL of commit `bff9964`, before the
repairs, with the Vt-swap stage reading the detailed route's database,
against the views of the tile of that time; the own checks read both
final databases of that time. The bench, coverage and mutant figures are
those of the repaired RTL (the CI run at commit `2f0227c`). The run
records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| compute clock at SS (0.63 V, 100 C), tile | 1.0 GHz | WNS +19.0 ps routed (sign-off); shift mode +5,487.8 ps with `scan_en` timed | run tile_signoff_06 |
| compute clock at SS, top | 1.0 GHz | met: +4.8 ps, setup passes in both modes at every corner (sign-off); -63.0 ps on the extracted wires before the Vt swaps; -37.5 ps in flat timing on the RE input ports, whose budget reference moves 41.6 ps in the flat design | runs top_signoff_05, top_route_07 |
| hold at FF | no violation | tile +2.8 ps routed (sign-off, run tile_signoff_06); top -39.5 ps at FF on 248 endpoints and -23.2 ps at TT on 34, SS met (sign-off), worst the dealer's RE registers into tile 11; -50.5 ps on the same path in flat timing | runs tile_signoff_06, top_signoff_05 |
| fabric clock | 400 MHz, asynchronous | crossings bounded at 1 ns | constraints/irc_top.sdc |
| uncertainty and OCV | 30 ps setup, 10 ps hold, 5% derates | in every SDC | constraints/ |
| RE, LLR and AHB-Lite budgets | 400 ps, 400 ps, 1.25 ns outside | constrained; met with setup at sign-off | run top_signoff_05 |
| compute-clock skew across the hierarchy | 100 ps | 215.8 ps on the flat routed design (335.6 ps between launch and capture pairs); the tile's clocks check passes | `make signoff-own-skew` on the final databases of run top_route_07; run tile_signoff_03 |
| sustained rate | one RE per tile every 24 cycles | 20.03 cycles | bench, test=workload |
| bundle turnaround | at most 400 cycles | 308 cycles | bench, test=workload |
| SLVT share | at most 25% of cells | tile 0%, top 0.61%, 0.05% of all placed cells | `make signoff-own-layout`, same databases |
| placed cells | about 402,000 | 895,112: the tile twelve times and the routed top | same |
| synthesized cells (sign-off size check) | at most 1.5 times the plan: 36,000 a tile, 27,000 in the top's own logic | missed: tile 56,455, top 47,109, buffers and ties aside (61,885 and 51,524 in all) | run tile_signoff_06; `signoff run --only size` on the top's netlist of commit 939a8ed |
| channels, outline | at most 10 um, 4:1 | 9.882 um, 4.000; tile utilization 61.6% | same |
| tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, gatesim, timing in both modes and IR among them; 20.3 mW; open is size (56,455 cells against 36,000) | run tile_signoff_06 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, drc (490 sampled windows), setup, IR drop, power, crossings, levels and mutants among them; open are slack (hold), electrical (slew on 23 pins), clocks (clock slew on 7 pins), and lvs and routing (the router's short and spacing violation); record and electrical also failed on two pending rows that no longer matched a miss, since removed | run top_signoff_05 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20%; top VDD 1.00%, VSS 1.29% at 274.5 mW (sign-off ir passes); summed 1.494% | runs tile_signoff_06, top_signoff_05; `make signoff-own-ir` |
| bench | every run passes | 12 of 12, about 22 s | `signoff run --only bench`, both levels |
| coverage | 90% of lines and branches | tile 100% and 100%; top 97.2% and 94.3% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control logic | tile 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `make ci` |
| four-state reset check | no unknown control output | passes, with `ahb_hready` driven and tied to `ahb_hreadyout` | `make xcheck` |
| scan shift | every chain flushes | tile 4 chains pass (7,005 scan flops, run tile_signoff_06); top 32 chains pass (94,741 scan flops), on the final databases of run top_signoff_05 | `make scan-shift` |

## What is closed and what is open

Closed: the specification, interface manual, design-review table and
verification notes (doc/); the C reference model with its double-precision
check; the complete RTL at twelve tiles, frozen at `bff9964` and repaired
in the spine at `939a8ed`; unit tests of
every unit against the model; the self-checking top-level bench; coverage
above 90% at both levels and the mutant quotas, in CI; the four-state reset
check; constraints for both levels and both modes; the flow stages from
synthesis to GDS and views for both levels (`make tile-final tile-views`,
`make top-final handoff`), which both levels have run through; the tile's
sign-off, open only on size; the top's 32 scan chains and the scan shift
simulation; the own checks of flat timing, skew, SLVT share, channels,
outline, cell count and summed IR drop (`make signoff-own`); and CI.

Open:

- The repaired top (run top_route_08): two stages after the last repair
  round repair setup in shift mode, which rebuilt the `scan_en` chain
  (-623.4 ps at `u_tile[11]/scan_en` before), slew with `scan_en` freed,
  and the six clock gates of the merge whose enables missed setup, each
  of which takes delay stages ahead of its clock pin (clone 4 of the skid
  gate: -107.1 ps before, five stages). After a full route and an
  incremental round, the database that the detailed route reads has
  setup -16.3 ps (TNS -102.7 ps), hold -35.3 ps at FF on two RE ports,
  slew up to 695 ps on three RE port registers' D pins, and shift-mode
  setup -36.5 ps at `u_tile[11]/scan_en`, all on the global route's
  parasitics. The RE ports' misses follow the hold cells'
  legalization in the ingress, where the cells crowd. The RE inputs
  carry a median of six buffers each for hold at FF, where the capture
  clock, late by the 5% derate, reaches the port registers up to 113 ps
  after the ports' reference register, early by 5%. The detailed route
  (4 h 16 min) took the violations from 47,787 after its first pass to
  19 after its 33rd (10 shorts, 5 spacing, 4 recheck), all between x 338
  and 355 um and y 132 and 139 um, where the inverter's cells cover up to
  90% of a 10 um window; the clean-up stage has not run on them.
- Top sign-off of the top before the repairs (run top_signoff_05, every check in one run, with
  `--record`): SIGNOFF FAIL, with the misses below. The record and
  electrical checks also failed on two pending rows that no longer
  matched a miss (the record row and the capacitance row), which are
  removed. Flat timing (`make signoff-own-flat`) reads hold -50.5 ps on
  tile 11's RE path and setup -37.5 ps on the RE input ports, where the
  flat design's budget reference launches the inputs 41.6 ps later than
  the top's sign-off.
- Hold. At FF, 248 endpoints miss, by 39.5 ps at worst: 219 `re_data`
  and 8 `re_desc` pins of tile 11, 11 `re_data` pins of tile 1, and 10
  spine registers. The merge's column registers, whose misses set the
  top's hold before (-37.6 ps, run top_signoff_03), now pass with the
  50 ps hold uncertainty that the repairs before routing put on the
  registers fed by the tiles. Between the global route's estimate and the
  extracted wires the top's clock arrivals at FF move by -58 to +9 ps
  (-19 ps on the mean), unevenly by unit and by tile, so the balance and
  the hold repair made before routing do not hold after it. Tile 11's
  inputs come from dealer registers whose gated branch arrives 49 ps
  earlier than estimated, while tile 11's clock pin arrives as estimated
  (run top_route_07). No stage after detailed routing adds hold cells
  without a full detailed route: the repair stage on the routed top
  reroutes the whole top and lost setup (run top_route_04), hold cells
  routed over the kept wiring drove the router to over a million
  violations on the tile (run tile_repair_01), and the Vt-swap stage
  slows only paths within 5 ps of hold. The last repair before the route
  therefore now gives the tiles' clock pins a hold uncertainty of 50 ps.
- Routing. The top's detailed route stops after its 33rd pass with two
  violations at the spine's centre by the merge (3 h 52 min), as run
  top_route_06 kept them through its 51st. A clean-up stage reroutes the
  nets that the router's report names, then those of the cells within 1
  um and 3 um. In its first form its first round took the two to one by
  its 5th pass and kept it to its 35th, when it was stopped so that the
  sign-off run could start. Run again with rounds of ten passes, its
  second round (100 nets) ended at 140 violations, so it does not clear
  this hotspot (run top_route_07). The final top therefore keeps the short between
  `u_merge/_00372_` and `u_merge/_05887_` on M2, which fails LVS and
  routing, and a spacing violation between VDD and `u_merge/net12050` on
  M3 (routing).
- Slew on 23 pins at SS (0.706 ns at worst against 0.32 ns): 16 are the
  scan-enable pins of the dealer's and the ingress's clock gates and
  their clones, the rest data pins of the dealer, ingress, reduction and
  merge. The clock-tree and global-route repairs left `scan_en`, which
  the functional SDC holds constant, unbuffered after the clock gates
  were cloned, and now free it for the repair.
- Clock slew on 7 of 10,685 clock pins at TT, 69.3 ps at worst against
  60 ps (`u_reduce/g_east[0].partial[6]`). The port skew passes.
- Skew across the hierarchy: 215.8 ps flat at SS against 100 ps; no
  measured run has reached the target.
- Size. The tile has about 68,500 placed cells against the planned
  24,000, and the block holds about 895,000 against the planned 402,000
  at the smallest tile count of 12 (the specification, section Size and
  tile count). The sign-off size check, which allows 1.5 times the
  planned cells in a synthesized netlist (36,000 a tile, 27,000 in the
  top's own logic), fails at both levels with 56,455 and 47,109 cells,
  buffers and ties aside; both misses are rows in `signoff/pending`.
- Port budgets in the flow's two-corner sessions: the SDC's reference
  register is the one nearest the mean arrival at both corners, which in
  run top_grt_09 is 36 ps early at FF and 3.8 ps late at SS, so the
  repairs pad the input ports at FF beyond what sign-off needs. A
  reference register for each side of the budgets is not possible,
  because OpenSTA keeps one reference pin for a port's delays (run
  top_route_07).
- Five mutants survive, each traced as unobservable at the outputs; the
  bench's weaknesses are listed in doc/verification.rst. While the core
  lacks its configuration, an AHB-Lite transfer that waits through a
  fabric reset is dropped, which clears the data phase's power-up state
  when `ahb_hready` is tied to `ahb_hreadyout` (the interface manual,
  section AHB-Lite); no test reaches the dropped transfer.
- `scan_en` in the top's shift mode has not been through a sign-off run
  (-36.5 ps at `u_tile[11]/scan_en` on the global route of run
  top_route_08, against -623.4 ps before the new stages).

## Building and testing

The test command, run by CI, is:

    make ci

It generates the vectors, runs the model check, then in parallel the
function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`), and the tile flow through placement
with its floorplan check, `signoff run --early` on the placed tile and on the
top's synthesized netlist. It took 21 minutes on four cores of this
build machine at commit `c56c462`, beside the later passes of the top's
detailed route, against the 20 aimed at (18 minutes alone at commit
`a457a07`).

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
