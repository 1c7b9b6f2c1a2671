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
