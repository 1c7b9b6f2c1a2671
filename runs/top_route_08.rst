Top routing 8
=============

The repaired top (RTL of commit 939a8ed), from the last repair round of run
top_grt_10 (``grt_repaired.odb``, setup -122.6 ps and hold -4.0 ps on the
global route's parasitics, ``scan_en`` -623.4 ps in shift mode) through two
new stages before the detailed route (flow of commit c56c462), then the
detailed route on fourteen threads. The stages ran on eight threads.

Full route with scan_en and the clock-gate enables repaired
-----------------------------------------------------------

``flow/scripts/top_grt_full.tcl`` (669 s). The setup repair in shift mode
rebuilt the ``scan_en`` chain::

    iteration 0    WNS -623.371   u_tile[11]/scan_en
    iteration 40   WNS -156.428   u_tile[11]/scan_en
    final          WNS -107.148   u_merge/u_skid_gate/u_icg_clone4/ENA

The last line is the functional miss that ``test_mode`` at 1 leaves in
this session. Slew repair with ``scan_en`` freed found 294 violations and
inserted 440 buffers. Six of the merge's clock gates then took delay
stages ahead of their clock pins::

    clock gate u_merge/u_out_gate/u_icg: enable slack -12.2 ps, registers' launch slack 171.7 ps, 1 delay stages
    clock gate u_merge/u_skid_gate/u_icg: enable slack -12.4 ps, registers' launch slack 449.7 ps, 1 delay stages
    clock gate u_merge/u_out_gate/u_icg_clone1: enable slack -7.0 ps, registers' launch slack 218.3 ps, 1 delay stages
    clock gate u_merge/u_skid_gate/u_icg_clone2: enable slack -0.1 ps, registers' launch slack 554.1 ps, 1 delay stages
    clock gate u_merge/u_skid_gate/u_icg_clone4: enable slack -107.1 ps, registers' launch slack 485.6 ps, 5 delay stages
    clock gate u_merge/u_skid_gate/u_icg_clone5: enable slack -30.7 ps, registers' launch slack 599.7 ps, 2 delay stages

A trial of the same stages on the database of run top_grt_10, with the
delay cells' nets unrouted, took clone 4 from -109.9 to -2.2 ps and put
the hold misses at its registers (skid_data[97] -62.3 ps), which the next
stage repairs. After legalization (largest move 73.1 um) the full route
had no overflow, 1,410,368 um of wire, setup -38.8 ps (TNS -494.2 ps) and
hold -52.8 ps with the tiles' 50 ps margins.

Incremental round
-----------------

``flow/scripts/top_grt_final.tcl`` (690 s) in its third form. Read from the
database, the route gives setup -55.5 ps. Slew repair (222 violations, 320
buffers), setup repair (to -14.6 ps at ``u_merge/u_out_gate/u_icg/ENA``)
and hold repair in both modes (629 endpoints, 741 cells) followed. The
hold cells' legalization moved cells by up to 69.0 um. Slew repair then
found 23 violations (12 buffers), legalization moved cells by up to
11.2 um, a second hold pass found 6 endpoints (13 cells), and the last
legalization moved cells by up to 37.0 um. The router then rerouted 333
nets::

    tns max -102.7
    worst slack max -16.3
    worst slack min -35.3
    SLVT cells: 369 of 76229 (0.48%)
    shift mode: worst slack max -36.5, worst slack min -35.3

Hold misses at FF on two RE ports, ``re_tdata[247]`` into
``u_ingress/back_data[247]`` (-35.3 ps) and ``re_tdata[154]`` (-11.9 ps);
at FF the capture register's clock, late by the 5% derate, arrives
113 ps after the ports' reference register's, early by 5%. On this
database the 512 RE port registers' earliest clock arrivals lie between
726.3 and 774.4 ps (reference 740.4 ps), their hold slack has a median of
+23.5 ps, and each RE input carries 2 to 12 buffers (median 6). Slew misses on the D pins of ``u_ingress/back_data[4]``,
``[1]`` and ``[115]`` (695, 612 and 597 ps) and four merge pins at 325 to
326 ps. Shift-mode setup misses at ``u_tile[11]/scan_en`` by 36.5 ps. The
RE ports' misses follow the last legalization, which moves registers of
the ingress, where the cells crowd, and with them their D wires and clock
wires.

The two earlier forms of the stage did not reach the route:

* First form, one stage from ``grt_repaired.odb`` (1,417 s): after the
  hold cells' legalization (largest move 50.1 um) an INVx1 in the
  inverter drove 33.4 fF with a 537 ps slew, and the round ended at setup
  -188.1 ps (TNS -1,339.1 ps) with slews up to 700 ps.
* Second form, with a setup repair after the second slew repair: the
  router stopped inside that repair::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (869, 134) usage=65535 limit=3300

Detailed route
--------------

The detailed route of ``grt_final.odb`` started at 05:14 on fourteen
threads and stopped after its 33rd pass, 15,371 s later (25.3 GB at the
peak). Its violations by pass::

    47787 17337 14832 4152 2975 2450 2255 1984 1644 1393 1075 591 344 207
    123 81 54 54 43 42 37 36 32 32 32 32 30 27 39 19 19 19 19 19

The 19 left (10 shorts, 5 metal spacing, 4 recheck) all lie between x 338
and 355 um and y 132 and 139 um, in the inverter beside the ingress, the
window that reached 90% cell area at global route in run top_grt_10. Two
of the shorts::

    srcs: net:head_data\[38\] net:u_ingress/back_data\[28\]
    srcs: net:re_data\[594\] net:VSS

Run top_route_07 had 47,694 after pass 0 and 2 after pass 33 on the RTL
before the repairs.

Trial: legalizing only the new cells
------------------------------------

Beside the route, the incremental round ran again on ``grt_full.odb`` (two
threads) with every cell that a repair left unchanged held in place
(LOCKED) during each legalization, so that only new and resized cells
moved. The largest moves were the same (69.3, 11.4 and 37.2 um), so the
far moves are of the new cells themselves, for which the ingress and the
inverter have no room nearby. The slew misses on the RE port registers
went, but hold became worse::

    worst slack max -33.9   (TNS -176.2)
    worst slack min -103.4  re_tdata[115] into u_ingress/back_data[115], then [4] and [1]

The flow keeps its plain legalization.

Not run here
------------

The clean-up, Vt-swap and final stages and a sign-off run of the routed
database (``routed.odb``). The picture ``top_route_08.png`` is of that
database.
