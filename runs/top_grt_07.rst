Top global route 7
==================

The top from floorplan to global route against the views of the routed
tile (run tile_route_04), with two new stages between the clock tree and
detailed routing: the clock gates balanced again on a first global route
(``flow/scripts/top_balance.tcl``), and a last repair round routed
incrementally (``flow/scripts/top_grt_repair.tcl``). Synthesis was that of
run top_grt_05. The flow is that of commit d8f67f6, except where said.

Placement and clock tree
------------------------

Placement ended with 56,358 cells; 6 constant inverters became tie cells.
The clock-tree stage swapped the 85 gates to ICGx4 and cloned 13 of them
into 47 more (132 gates). Seven tiles' clock pins, 75 to 179 um from their
drivers, got two or three repeaters; seven late gates were moved up the
tree and 57 early gates and ten tiles' clock pins got delay stages (latest
tile pin 763.4 ps at SS). Before repair the stage read setup -195.2 ps and
hold -127.9 ps. Setup repair swapped 87 cells to a faster Vt (84 SLVT cells
of 58,646, 0.14%) and hold repair inserted 6,640 buffers for 3,986
endpoints. The stage ended at setup -2.0 ps and hold +9.2 ps, on estimated
wires.

Port registers at the stage's parasitics (SS, clock pin arrival)::

    RE port registers     532, 1067.8 to 1119.4 ps
    LLR port registers    llr_tvalid at 1134.3 ps, 58 ps after the median

``u_merge/llr_tvalid`` hangs, with eight other registers, on a buffer
(``wire20222``) that repair of the clock nets put on the leaf net of
``clkbuf_leaf_80``: the registers lie at x = 640 um, beside the LLR pins,
and the leaf buffer at 585 um.

Balance on the first global route
---------------------------------

On the first global route (no overflow) the top read setup -66.6 ps and
hold -56.4 ps, against -60.6 ps and -118.4 ps at the first route of run
top_grt_05, whose tree was balanced against the tile's clock-tree views
and not balanced again. The stage then moved 15 late gates up the tree,
removed 8 buffers that were left without a load, delayed ten tiles' clock
pins (latest 916.0 ps) and eight early gates (ungated registers' mean
1,190.6 ps), legalized and wrote its database (12 minutes).

Global route and repair
-----------------------

The first global-route stage of this run still held a second repair round
followed by a third full route. Its figures, all on global-route
parasitics:

==========================================  ===========  ==========
step                                        setup WNS    hold WNS
==========================================  ===========  ==========
first route, SDC read on its parasitics     -67.1 ps     -51.1 ps
first round repaired                        -3.7 ps      met
second route                                -40.5 ps     -24.8 ps
second round repaired                       -14.6 ps     met
third route (end of stage)                  -52.4 ps     -20.7 ps
incremental round (grt_repaired.odb)        -21.3 ps     +5.0 ps
==========================================  ===========  ==========

Reading the SDC again on the first route's parasitics left both figures
unchanged. The first round swapped 107 cells to a faster Vt, inserted
1,236 delay cells on 1,199 scan links and 197 hold buffers; the second
resized 22 cells and inserted 248 hold buffers. Each full route moved
setup by 37 to 38 ps against the repaired figure, although the second
round changed few cells: the routes move the clock's branches with the
signal nets around them.

The incremental round (a session of its own on the stage's database, the
first time in a test session and then as the new stage, with the same
figures) ran without the GRT-0229 stop of run top_route_01: setup repair
removed 69 buffers, inserted 4 and resized 82 cells (36 to a faster Vt);
hold repair inserted 976 buffers for 1,085 endpoints, and the incremental
route followed. It ended at setup -21.3 ps (TNS -35.9 ps, four endpoints)
and hold +5.0 ps, with 217 SLVT cells of 70,016 (0.31%). The endpoints that
miss::

    u_merge/u_out_gate/u_icg_clone6/ENA    -21.3 ps
    u_merge/u_out_gate/u_icg/ENA            -8.1 ps
    u_ingress/back_data[115]/D              -4.0 ps
    u_merge/u_skid_gate/u_icg_clone3/ENA    -2.5 ps

The clock gates' enables come from ``llr_tready`` and the merge's state and
are captured at the gate's clock pin, which the gated tree puts 60 to
135 ps ahead of the gate's registers. The RE input buffers that the place
stage puts at the ports cannot stand over the north tiles, so they are
legalized into the nearest channel: ``re_tdata[118]``, whose pin lies at
x = 406 um, is buffered at x = 331 to 335 um, and the last wire runs back
over ``u_tile[4]`` to the port register at (405.5, 135.0) um, with 52.6 fF
at a 387 ps slew (setup -52.4 ps at the end of the first stage). Buffering
these ports in the spine, under their pins, is the next change to the
place stage.

Since the second round and third route gave nothing that the incremental
round did not, the global-route stage now ends after its first round and
second full route, and the incremental round follows that route. That flow
was run again from the balanced database:

The stage, run again so, repeated its first route and first round exactly
and wrote its database after the second route (setup -40.5 ps, TNS
-161.2 ps, hold -24.8 ps; 58 minutes). The incremental round on it (7
minutes) resized 53 cells (38 to a faster Vt), removed 26 buffers and
inserted 14, and inserted 589 hold buffers for 542 endpoints. Both global
routes and the incremental one ended without overflow (1,364,766 um).

==========================================  ===========  ==========
``grt_repaired.odb``, global-route RC        this run     run top_grt_05
==========================================  ===========  ==========
setup WNS                                   -14.7 ps     -54.6 ps
setup TNS                                   -17.3 ps     -398.5 ps
hold WNS                                    +3.6 ps      -120.7 ps
SLVT cells                                  215 of       159 of
                                            69,137       72,933
                                            (0.31%)      (0.22%)
==========================================  ===========  ==========

Two endpoints miss, both clock-gate enables fed from ``llr_tready``::

    Startpoint: llr_tready (input port clocked by core_clk)
    Endpoint: u_merge/u_out_gate/u_icg             -14.7   slack (VIOLATED)
    Endpoint: u_merge/u_out_gate/u_icg_clone6       -2.5   slack (VIOLATED)

The enable is ``out_load`` of the merge's output register, which takes
``llr_tready`` through two gates into seven gate clones; the port gives it
400 ps outside the block, and the gate's clock pin lies 60 to 135 ps ahead
of the registers it gates.

Trial: the ungated registers' leaves
------------------------------------

On the first route the ungated registers' own leaf groups spread from
48 ps ahead of their mean to 155 ps after it (46 of 121 groups more than
20 ps off). A trial step, run on the clock-tree database in a session of
its own before the gates were balanced, moved the input of each late leaf
buffer up the tree and put delay stages ahead of each early one (4 moved
up, 21 delayed), then routed again. The late leaves came out later still
(``clkbuf_leaf_78`` from +106.5 to +133.8 ps): the upper net then drives a
long wire to the moved buffer. At the route after the whole balance the
trial read setup -79.8 ps and hold -52.3 ps with 29 groups off, against
-67.1 ps and -51.1 ps without it. It is not in the flow.

Trial: RE port buffers under their pins
---------------------------------------

Of the 531 RE input buffers, 516 lay outside the spine after placement and
440 more than 10 um from their pin in x. A trial of the place stage moved
each RE input's buffer to the spine's north edge under its pin (and made
``re_tready``'s driver strong there), as the stage already does for the LLR
outputs: all 531 then lay in the spine under their pins, and the worst RE
input path read +31.8 ps at placement (ideal clocks), against +81.8 ps
before. In its clock-tree stage, setup repair reached -7.8 ps, but the
port registers now lay beside their buffers, so that the RE paths missed
hold at FF, and hold repair inserted 6,993 buffers, some of them on the
wire over the tile (``re_tdata[128]`` went through seven hold buffers, one
driving 29.1 fF at a 230 ps slew). The stage ended at setup -222.3 ps
(``u_ingress/back_data[128]``, -226.5 ps) and the trial was stopped. It is
not in the flow; the RE ports need their hold delay placed in the spine
with the buffer.

Not run
-------

The database of the incremental round was not routed in detail: the
detailed route takes about five hours on ten threads, which this session
did not have left. The ports' clock arrivals and the flat skew were not
measured on it.
