Top placement 5
===============

The place stage of commit 6bdb328, which moves the LLR port buffers before
electrical repair, against the tile views of its second clock tree.

Electrical repair now buffered the register's output wire, but the
register's INVx1 output inverter, which synthesis adds because the scan flop
has only QN, still drove the long wire to the port buffer::

    ss max: worst slack -199.5 ps, total negative slack -1255.5 ps, 24 failing endpoints
          -199.5 ps     23 endpoints  u_merge -> (port)
           90.4 v u_merge/llr_tdata[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           ... three repair buffers ...
          260.0 ^ u_merge/_07659_/Y (INVx1_ASAP7_75t_L, 29.1 fF, slew 390 ps)
          174.8 ^ output645/Y (BUFx12f_ASAP7_75t_R)
            -1.0 ps      1 endpoints  u_inverter -> u_inverter
    ff min: worst slack 1.7 ps, no failing endpoint

Neither repair step sized the inverter up. The place stage now moves the
output register and its inverter with the port buffer, so that only the
register's input wire is long, and that path has the whole cycle. The
second attempt, with that move (commit 6daafc1)::

    ss max: worst slack -1.1 ps, total negative slack -1.1 ps, 1 failing endpoints
            -1.1 ps      1 endpoints  u_inverter -> u_inverter
                 worst from u_inverter/b_right_1[4]$_DFFE_PP_/QN to u_inverter/u_mult_b/sum_q[25]$_DFFE_PP_/D, 15 stages
    ff min: worst slack 1.7 ps, no failing endpoint
    cells 54861 (flops 10691), cell area 8144.9 um2, taps 338.1 um2
    global route: no overflow

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4, third
     - Run 5, first
     - Run 5, second
   * - WNS at SS
     - -223.0 ps
     - -199.5 ps
     - -1.1 ps
   * - TNS at SS
     - -5,234 ps
     - -1,256 ps
     - -1.1 ps
   * - failing endpoints
     - 62
     - 24
     - 1
   * - hold at FF
     - +1.9 ps
     - +1.7 ps
     - +1.7 ps

Every LLR port now meets its 400 ps budget at placement. The top is placed
within 5% of the period, with ideal clocks and estimated wires, against the
timing views of the tile with its clock tree. The clock tree stage was not
run on this placement.
