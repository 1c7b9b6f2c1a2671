Top routing 11: the detailed route and final stages of the current flow
=======================================================================

This run continues attempt B of run top_route_10 (the top built by the
flow of commit ``fda612d`` from attempt A's clock-tree database) with the
flow of commit ``d9c4409``, on the tile's final views of run
tile_signoff_08: ``make top-final TOP_BUILD=build/top_fix``, then ``make
handoff``. The stages up to ``grt_full`` were current, so make restarted
at ``grt_final``, whose script had changed only in a comment.

Stages
------

::

    stage        time      setup (ps)            hold (ps)
    grt_final    558 s     +1.6 (TNS 0)          +4.8     329 SLVT of 76,648 (0.43%), as in run top_route_10
    route        3,542 s   -                     -        14 threads, 23.9 GB at the peak
    route_clean  3 s       -                     -        no router violation, so no round
    eco          213 s     -54.1 (TNS -3,288.0)  -8.3     on the extracted wires, before the swaps
    eco_apply    3 s       -                     -        212 cells swapped
    final        88 s      -                     -        GDS with the tile's merged in

The route stage's check found no net of fewer than two pins with guides,
and the detailed route ended after its eighth pass with no violation.
Violations by pass::

    38320 9561 8042 534 38 19 19 0

1,280,559 um of wire and 982,344 vias. Run top_route_08's route, on the
layout before the flow's changes to placement density and the LLR port
registers, took 15,371 s and 33 passes and left 19 violations.

The Vt-swap stage
-----------------

On the extracted wires of the routed database the stage gave eight clock
gates whose enable slack was under its 5 ps margin their LVT twins, then
184 cells their faster Vt (setup repair ended at +5.1 ps against the
margin), and 20 cells on paths under 5 ps of hold their RVT twins; a
second hold round found no cell that it could slow without taking a
path's setup slack under 40 ps. 513 cells of 76,648 are SLVT (0.67%).

The stage's closing report in the same session read::

    tns max -1995.4
    worst slack max -1995.4
    worst slack min -6.1

while its own path report after the swaps (``eco_setup_after.txt``) has
no violated path, worst +5.1 ps in ``core_clk``. A fresh session on the
final database and its parasitics, with the same SDC and corners, read
setup +5.2 ps (TNS 0) and hold -6.1 ps, and the sign-off run (run
top_signoff_07) reads setup met in function mode at every corner. The
-1,995.4 ps figure was not traced further; it is a figure of the
stage's session after its edits, not of the database.

Shift-mode Vt swaps
-------------------

The Vt-swap stage times func mode alone, so it left shift mode's setup
as the repairs before the route had left it: -562.1 ps at SS at
``u_tile[10]/scan_en`` in sign-off (run top_signoff_08), where
``scan_en`` passes a string of 69 BUFx24 repeaters along the spine. The
stage now ends with a shift-mode round (``flow/scripts/top_eco_shift.tcl``
with ``speed_setup_paths`` in ``flow/scripts/setup_vt.tcl``): on the
func-swapped database and its extracted wires, with the shift SDC, each
cell of a path under 5 ps of setup slack takes its SLVT twin where every
hold path through it keeps 40 ps, and the swaps are applied by odb as
the func-mode ones are. ``scan_en`` is held at 0 in func mode, so its
repeaters time nothing there, and the hold condition keeps the repeaters
near the port, whose registers have little hold slack, as they were.

Rerun of the stage with that round (``make top-final handoff
TOP_BUILD=build/top_fix``; the func-mode part repeated its figures and
its 212 swaps)::

    eco_shift        191 s   before: setup -564.9 ps (TNS -36,006.8 ps), hold -6.1 ps
                             round 1: 244 endpoints under 5 ps, 107 cells to SLVT
                             (56 load_slew and 51 wire repeaters, all BUFx24)
                             round 2: no endpoint under 5 ps
    eco_apply_shift  5 s     107 cells swapped
    final            83 s

614 cells of 76,648 are SLVT (0.80%). As in the func-mode part, the
round's closing report in its own session read a figure that the
database does not give (setup -9,028.1 ps, TNS -43,481,484.0 ps); a fresh
session on the final database with the shift SDC read setup +322.0 ps
(TNS 0), worst ``scan_en`` into ``u_tile[10]``, and hold -6.1 ps. The
sign-off of this database is run top_signoff_10.

Repeated guides after the last repair round
-------------------------------------------

Run top_route_10 listed 6,020 nets of ``grt_final.odb`` that carry
repeated guides. Both databases were read here, net by net
(``getGuides``, keyed by layer and box):

- ``grt_full.odb``: 1,023 nets with one repeated guide each.
- ``grt_final.odb``: 6,020 nets with repeats (2 repeats on 4,992 nets, 5 on
  905, 1, 3 or 4 on the rest). On 6,017 of them the set of distinct
  guides is that of ``grt_full.odb``: the repeats add no box. Of the
  5,001 nets whose repeats are new, one had its driver changed by the
  repair.

The global router writes a net's guides from its route after clearing
them, so the repeats stand in the router's own route of those nets, and
they may count twice in the estimated wire of the last repair round,
which would make that estimate pessimistic for those nets. The detailed
router takes the union of a net's guides, and this run's detailed route
shows no effect. Why the incremental mode repeats those segments was not
found.

Not run here
------------

The repair stage on the routed database (``TOP_ECO_SOURCE=repaired``),
which is not part of ``make top-final``. The sign-off of this top is run
top_signoff_07.
