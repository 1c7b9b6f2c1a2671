Top global route 2 (trial of the clock-gate stage)
==================================================

The top from floorplan to global route in a build folder of its own, on the
flow of commit b87a7bf (clock-tree and global-route stages) against the
views of the routed tile of run tile_route_03, while the top of run
top_route_01 was detailed-routed. It judges the clock-tree stage's new
steps at global route; it was not routed.

Placement
---------

The place stage now replaces constant inverters by tie cells (7 at the top)
and ends with 56,079 cells; its timing report was not run.

Clock tree
----------

Every one of the 85 clock gates was swapped to ICGx4, and the 14 gates whose
registers span more than 60 um were cloned into 45 more, 130 gates in all:
each dealer stage's gate and each ingress buffer's gate, spread over up to
280 um, became four to eight. The delay cells then went ahead of 59 of the
130 gates, and strong buffers ahead of 10 of the 12 tiles' clock pins.

Arrivals after the stage, placement parasitics
(``scripts/clock_arrivals.tcl`` on each clock tree database)::

                                   run top_route_01       this run
    ungated registers, SS mean     1,061.4 ps             1,008.8 ps
    gated registers, SS, by gate   1,041 to 1,117 ps      989 to 1,092 ps
    gated registers, FF, by gate   576 to 621 ps          558 to 606 ps
    tiles' clock pins, SS          734 to 765 ps          690 to 718 ps

At this stage the spread behind the gates is no smaller; the gain shows at
global route, where the gated branches are short.

Before repair the stage read setup -193.3 ps and hold -129.8 ps (run
top_route_01: -157.9 and -141.4 ps). Setup repair ended at -10.1 ps on a
clone's enable (``u_merge/u_skid_gate``). Hold repair in functional mode
found 9,680 endpoints, nearly all scan links between branches, and inserted
10,873 buffers before it stopped on one it could not mend (RSZ-0064); in
shift mode 40 endpoints took 64 more. The stage ended at setup -18.9 ps
(TNS -20.1 ps) and hold -68.7 ps (run top_route_01: -20.7 and -122.9 ps).

Global route
------------

The first global route converged without overflow, 1,396,401 um of wire.
On its parasitics, before repair::

                  run top_route_01   this run
    setup WNS     -168.4 ps          -82.2 ps
    hold WNS      -192.9 ps          -99.1 ps

Setup repair inserted 89 buffers and left 463 endpoints (RSZ-0062). In shift
mode, the scan-link step found only 344 links under the margin (352 delay
cells) and hold repair 163 endpoints (415 buffers): with scan_en at 1,
OpenSTA passes no clock edge through a clock gate, so the gated registers'
links were left to the functional pass. That pass found 4,730 endpoints,
ran over 4,000 iterations (``-max_iterations 1500`` did not bound it), and
stopped on one it could not mend (RSZ-0064) at WNS -54.3 ps on
``u_reduce/g_east[0].partial[21]`` SI, after which the second global route
converged without overflow (1,445,582 um). On its parasitics the stage
ended at::

                  run top_route_01   this run
    setup WNS     -87.8 ps           -69.6 ps
    setup TNS     -3,685.6 ps        -3,230.1 ps
    hold WNS      -157.5 ps          -93.3 ps

The stage then stopped with a Tcl error (``invalid command name "ent"``)
one command before writing its database: its script had been edited while
it ran, and OpenROAD reads the script as it goes. No global-route database
was written, 3 h 53 min into the stage. The edit put the scan-link step in
functional mode, ahead of both hold passes; that order has not been run.
