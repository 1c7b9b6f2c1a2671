Lipari-IRC specification
========================

Lipari-IRC is the widely-linear interference-rejection combiner (IRC) of the
LTE/NR handset modem. It serves rank-1 PDSCH on up to three aggregated
100 MHz carriers with four receive antennas. For every bundle of four
resource blocks it estimates the interference-plus-noise covariance from the
DMRS residuals, whitens each data RE with the inverse Cholesky factor of that
covariance, solves the widely-linear 2x2 real system and gives max-log LLRs
to the LDPC decoders. It is one ASAP7 hard macro, ``irc_top``, that holds
NUM_TILES copies of the hardened partition ``irc_tile`` and the spine logic
between them, clocked at 1.0 GHz.

The ports, the stream formats and the registers are in the interface manual.
The C reference model in ``model/`` implements the section "Arithmetic" and
is the reference for every word.

RTL freeze
----------

The RTL is frozen at commit ``bff9964``: the RTL of the routed tile and of
the top's layout. The layout runs so far, the tile's two sign-off runs and
the top through global route, called for no RTL change; the tile's setup
miss and its slew and port-buffer misses were mended in the flow. The
freeze came ahead of the top's first full sign-off run. From here on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, and its commit gives that reason.

Changes after the freeze:

* ``irc_factor_bank`` takes the reset only to arm its assertion, once the
  reset has been low for eight cycles. The top's first sign-off run
  (run top_signoff_01) failed every gate-level simulation at the first
  clock edge, where random starting values tripped the assertion inside a
  tile before the reset had acted. Arming it at the first low reset, as
  the spine's modules do, was not enough: the tile's reset passes up to
  seven registers from the pin, whose starting values read as a reset one
  cycle long in one of the random starts. No logic changes, and the
  netlists of both levels stay as they are.
* At commit ``939a8ed`` the spine's ingress, dealer, bundle sequencer and
  AHB-Lite slave change for five bench cases that failed on the frozen RTL:
  a data segment without a valid RE, 63 bubble-only beats before a
  segment's end, AHB-Lite transfers at the edges of the fabric reset,
  SEG_ERR after a core reset, and TURNAROUND read between the updates of
  its two fields. The tile's RTL does not change.
* The AHB-Lite slave then keeps every data phase that waits in the fabric
  reset until the release and performs it, whatever the state of the core,
  for three bench cases in which such a transfer was lost or completed
  inside the reset.

Data flow
---------

The grid memory streams each slot as pilot segments P(k) and data segments
D(k) in the order P(0), P(1), D(0), P(2), D(1), and so on. The ingress splits
each 512-bit beat into its two REs, and the dealer sends RE 2b + p of the slot
to tile (2b + p) mod NUM_TILES over two distribution buses along the spine,
one per tile row. Tile t sits in column t/2, in the north row for even t.

In a tile, a pilot RE passes to the residual generator and the covariance
accumulator. A data RE passes to the combiner: whitening by the bundle's
factor, the 2x2 solve and the demapper. Every RE, a pilot or a bubble too,
leaves one token in the tile's output queue.

When every tile has accumulated the last pilot of P(k), the spine drains the
36 partial sums of every tile, adds them by column on the way to the centre,
scales the sum by 1/N for the bundle's N pilots, adds the diagonal loading,
normalizes, computes the inverse Cholesky factor and broadcasts it into bank
k mod 2 of every tile. The data of D(k) is dealt only after that. The merge
reads tokens in dealing order and packs the LLRs into 128-bit beats.

Arithmetic
----------

Notation
~~~~~~~~

All quantities are integers. A value's LSB weight is given where it is
defined.

* ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s > 0, that is round
  half up, and ``x * 2^(-s)`` for s <= 0.
* ``sat(x, w)`` clamps x to the signed range of w bits,
  ``[-2^(w-1), 2^(w-1) - 1]``.
* ``bitlen(x)`` for x >= 0 is the number of bits up to the leading one, and
  0 for x = 0.
* Sums written with Σ are exact. Their order is free.

Every rounding and saturation of the datapath is one of those below.

Inputs
~~~~~~

For antenna a, yI(a), yQ(a), hI(a) and hQ(a) are signed 16-bit values with
LSB 2^-15. The stacked received vector and the two real columns of the
stacked channel are, for a = 0 to 3::

    ys[a] = yI(a)          ys[a+4] = yQ(a)
    h1[a] = hI(a)          h1[a+4] = hQ(a)
    h2[a] = sat(-hQ(a),16) h2[a+4] = hI(a)

Residual
~~~~~~~~

For a pilot with signs sI and sQ (+1 or -1), for each antenna::

    pI = sI*hI(a) - sQ*hQ(a)
    pQ = sI*hQ(a) + sQ*hI(a)
    rI(a) = sat(yI(a) - rnd(pI * 23170, 15), 16)
    rQ(a) = sat(yQ(a) - rnd(pQ * 23170, 15), 16)

23170 is 2^15/sqrt(2) rounded. The residual vector is r[a] = rI(a),
r[a+4] = rQ(a), LSB 2^-15.

Covariance terms
~~~~~~~~~~~~~~~~

The 36 terms of the lower triangle are numbered row by row: term
``k = i(i+1)/2 + j`` for 0 <= j <= i <= 7. The same numbering serves the
factor. Each pilot RE adds, to accumulator k of its tile::

    acc[k] = sat(acc[k] + rnd(r[i]*r[j], 9), 24)

The accumulators have LSB 2^-21, fine enough to resolve the noise of a
signal 20 dB below full scale at 26 dB SNR. They start from zero after a reset and
after each drain. The tiles' partial sums are added exactly into a 28-bit
sum ``S[k]``.

Bundle scaling and loading
~~~~~~~~~~~~~~~~~~~~~~~~~~

N is the number of valid pilots of the bundle, 1 to 64. With the table
``inv[N] = rnd(2^17 / N, 1)`` (that is, 2^16/N rounded half up)::

    R[k] = sat(rnd(S[k] * inv[N], 16), 24)
    R[k] = sat(R[k] + DIAG_LOAD, 24)          for the diagonal terms (i = j)

R has LSB 2^-21. DIAG_LOAD is the value that travels with the bundle.

Normalization
~~~~~~~~~~~~~

``D`` is the largest diagonal term of R (diagonal terms are never negative).
The shift is ``m = max(-8, ceil((bitlen(D) - 17) / 2))``, from -8 to 3, and::

    A[k] = sat(rnd(R[k], 2m), 18)

A has LSB 2^-17, and its largest diagonal term lies in [2^15, 2^17) unless D
is zero.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(x)`` takes an integer 1 <= x < 2^17 with LSB 2^-17 and returns
(g, e), with 1/sqrt(x * 2^-17) approximated by g * 2^-16 * 2^e.

* e is the smallest integer >= 0 with ``M = x * 4^e >= 2^15``, so M lies in
  [2^15, 2^17) and e in 0 to 8.
* The table ``T[i]``, for i = 16 to 63, is
  ``round(2^16 / sqrt((i + 0.5) / 64))`` rounded to nearest, and
  ``y0 = T[M >> 11]``. The model computes it in double precision and the RTL
  holds its 48 values as constants.
* One Newton step::

      s  = rnd(y0 * y0, 16)
      t  = rnd(M * s, 17)
      u  = 3 * 2^16 - t
      g  = rnd(y0 * u, 17)

  g lies in 65535 to 131027 (17 bits, unsigned).

Cholesky factor
~~~~~~~~~~~~~~~

L is lower triangular with LSB 2^-17. Its diagonal is kept only as the
reciprocal square roots (g(j), e(j)). For j = 0 to 7, column by column::

    d    = rnd(A[jj] * 2^17 - Σ(k<j) L[jk]^2, 17)
    d    = min(max(d, 1), 2^17 - 1)
    (g(j), e(j)) = rsqrt(d)
    for i = j+1 to 7:
        n      = rnd(A[ij] * 2^17 - Σ(k<j) L[ik]*L[jk], 17)
        L[ij]  = sat(rnd(n * g(j), 16 - e(j)), 18)

The clamp of d to one LSB gives a defined factor for a rank-deficient sum,
for example fewer than eight pilots and no loading.

Inverse factor
~~~~~~~~~~~~~~

W = L^-1 is lower triangular with LSB 2^-16, held in 28 bits::

    W[jj] = g(j) * 2^e(j)
    for i > j:
        p      = rnd(Σ(k=j..i-1) L[ik]*W[kj], 17)
        W[ij]  = sat(rnd(-p * g(i), 16 - e(i)), 28)

Factor normalization
~~~~~~~~~~~~~~~~~~~~

``Wmax`` is the largest magnitude over the 36 entries of W. With
``f = max(0, bitlen(Wmax) - 17)``, from 0 to 11::

    F[k] = sat(rnd(W[k], f), 18)
    x    = f - m + 2

F is the broadcast factor and x its exponent (fac_exp), from -1 to 21. The
term 2 accounts for the covariance's LSB of 2^-21, four bits below the 2^-17
that normalization and the Cholesky factor assume. The
whitening matrix of the bundle is F * 2^(x-16), applied to samples in units
of 2^-15, so that the whitened noise has unit variance per real dimension.

Whitening
~~~~~~~~~

For a data RE, with the factor of its bundle, for i = 0 to 7::

    z[i]  = sat(rnd(Σ(k<=i) F[ik]*ys[k], 17), 18)
    g1[i] = sat(rnd(Σ(k<=i) F[ik]*h1[k], 17), 18)
    g2[i] = sat(rnd(Σ(k<=i) F[ik]*h2[k], 17), 18)

The whitened vectors have LSB 2^(x-14).

Gram matrix and matched filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Exact sums over i = 0 to 7::

    G11 = Σ g1[i]^2     G12 = Σ g1[i]*g2[i]     G22 = Σ g2[i]^2
    b1  = Σ g1[i]*z[i]  b2  = Σ g2[i]*z[i]

With ``s = max(0, bitlen(max(G11, G22)) - 17)``::

    n11 = sat(rnd(G11, s), 19)   n12 = sat(rnd(G12, s), 19)   n22 = sat(rnd(G22, s), 19)
    c1  = sat(rnd(b1, s), 21)    c2  = sat(rnd(b2, s), 21)

Reciprocal
~~~~~~~~~~

``recip(v)`` takes an integer v >= 1 and returns (r, q), with 1/v
approximated by r * 2^-17 * 2^-q.

* q = bitlen(v) - 1, and ``M = floor(v * 2^(17-q))`` (a left shift for
  q <= 17, a truncating right shift above), so M lies in [2^17, 2^18).
* The table ``U[i]``, for i = 0 to 63, is
  ``round(2^17 / (1 + (i + 0.5) / 64))`` rounded to nearest, and
  ``r0 = U[(M >> 11) & 63]``.
* One Newton step::

      t = rnd(M * r0, 17)
      u = 2^18 - t
      r = rnd(r0 * u, 17)

  r lies in 65535 to 131064 (17 bits, unsigned).

2x2 solve
~~~~~~~~~

::

    det  = max(n11*n22 - n12*n12, 1)
    numI = n22*c1 - n12*c2
    numQ = n11*c2 - n12*c1
    (rd, qd) = recip(det)
    xI   = sat(rnd(numI * rd, 3 + qd), 18)
    xQ   = sat(rnd(numQ * rd, 3 + qd), 18)
    (r2, q2) = recip(max(n22, 1))
    (r1, q1) = recip(max(n11, 1))
    wI   = sat(rnd(det * r2, 13 + q2), 24)
    wQ   = sat(rnd(det * r1, 13 + q1), 24)

xI and xQ are the estimates of the symbol's I and Q parts with LSB 2^-14. wI
and wQ are the reciprocals of their error variances, 1/(G^-1)11 and
1/(G^-1)22, with LSB 2^-4 in units of the normalized Gram matrix.

Demapper
~~~~~~~~

Each real dimension is a PAM of ``P = 2^(Qm/2)`` levels ``o * a`` with o odd,
``|o| <= P - 1``, and a = 1/sqrt(2), 1/sqrt(10), 1/sqrt(42) or 1/sqrt(170)
for Qm = 2, 4, 6 and 8. Its Q0.16 constant is 46341, 20724, 10112 or 5026.
The I dimension carries bits b0, b2, ... and the Q dimension b1, b3, ...,
with the Gray labels of 3GPP TS 38.211, section "Modulation mapper". For the
dimension's bits c0, c1, ..., c(m-1) in order, m = Qm/2, the level is
``o = (1-2c0) * (2^(m-1) - (1-2c1) * (2^(m-2) - ... - (1-2c(m-1)) * 1))``,
so that for 64-QAM ``o = (1-2c0) * (4 - (1-2c1) * (2 - (1-2c2)))``.

For each level, with x the dimension's estimate::

    v(o) = rnd(x * a * o, 15) - rnd(a * a * o * o, 18)

v has LSB 2^-14. For each bit c of the dimension, M0 and M1 are the largest
v over the levels whose label has c = 0 and c = 1, and with the dimension's
weight w::

    E   = 2*x_f - 28 + s
    llr = min(max(rnd(w * (M0 - M1), 18 - E), -127), 127)

x_f is the bundle's factor exponent x. s lies in 0 to 21 and x_f in -1 to
21, so E lies in -30 to 35. llr is the max-log LLR
``(min over c=1 of (x-s)^2 - min over c=0 of (x-s)^2) / (2 sigma^2)`` in steps
of 0.5.

Rates and schedule
------------------

A tile accepts one RE every 20 cycles at most. The requirement's 24 cycles
leave 4 for bubbles and for the spine's holds. With NUM_TILES tiles the
dealer takes at most one beat every 40/NUM_TILES cycles on average (2.5
cycles for sixteen tiles).

In a tile, the six whitening lanes take 18 cycles for the 108
multiply-accumulates of a data RE and the two covariance lanes 18 cycles for
the 36 of a pilot RE. The Gram matrix and matched filter take 40
multiply-accumulates in three lanes.

Turnaround and pilot-segment spacing
------------------------------------

Turnaround runs from the last pilot of a bundle entering its tile to the
factor loaded in every tile, and is at most 400 cycles. The implemented
figures, for sixteen tiles, are as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - last pilot at its tile's ``re_sel`` to ``drain_start``, bus latency
       counted
     - 30
   * - ``drain_start`` to the first sum at the inverter
     - 12
   * - the other 35 sums
     - 35
   * - last sum to ``res_valid``
     - 210
   * - ``res_valid`` to ``bcast_start``
     - 1
   * - ``bcast_start`` to ``bcast_done``
     - 22
   * - total
     - 310

The spine has one set of accumulators in every tile and one inverter, so the
first pilot of P(k+1) reaches a tile no sooner than H - 30 cycles after
``drain_start`` of bundle k, which is H cycles after P(k)'s last pilot when
the drain did not wait. H is 176. The port also holds P(k+1) until factor k is
loaded, so no bundle follows at the spacing alone. H bounds the dealer's own
hold, under which a bundle that followed at the spacing would have a
turnaround of 570 - H cycles, so the smallest safe value is 170. The
bound assumes that ``llr_tready`` keeps up, because a bank is written only
while no data RE that uses it is in a tile. In steady state D(k-1) lies between the two pilot segments and
is longer than H, so the hold acts only at the start of a slot, where the
stream waits for D(0) anyway.

The spine drains column e, counted from either end, W + e cycles after
``drain_start``, with W = ceil(NUM_TILES/4) columns in the west half, which
takes the middle column when NUM_TILES/2 is odd. Both tiles of a column are
drained together. Term k of the sum leaves ``irc_cov_reduce`` 2W + 4 + k
cycles after ``drain_start``. ``irc_chol_inv`` raises ``res_valid`` and
``inv_idle`` 210 cycles after the last sum. A sum stream may load while the
factor before it is held, and its ``res_valid`` then comes at the later of
210 cycles after its last sum and 206 cycles after that factor's
``bcast_done``. ``irc_factor_bcast`` gives ``bcast_done`` W + 18 cycles after
``bcast_start``, when the last beat is in the input register of the tiles at
both ends.

Size and tile count
-------------------

The first synthesis of the tile (ORFS, ASAP7 LVT and RVT, no adder cells,
SS) gave 61,890 cells, of which 5,354 are synthesis buffers, and 7,020
flip-flops. Placed with scan flops and repair it holds about 59,000 cells.
The thirteen multipliers of about 2,000 cells each and one inverter for every
flip-flop (ASAP7's scan flop has only an inverted output) make up most of the
difference from the plan's 24,000. The spine's own logic came to about
50,000 cells for sixteen tiles, against the plan's 18,000, because the
dealer's buses and the merge have a register stage at every column and the
inverter holds its operands in flip-flops.

NUM_TILES is set to 12, the even count from 12 to 16 that brings NUM_TILES
tiles plus the spine nearest the 402,000 planned cells. At one RE every 24
cycles per tile, a three-carrier slot of about 128,000 REs then takes about
256,000 cycles. A mapping with the kit's full-adder cells gave 22% fewer
cells but missed 1.0 GHz by 909 ps in the solve (the run record "Tile
synthesis with adder cells"), so the faster mapping stays.

In the top's synthesis the RTL's arrays are mapped to word registers before
Yosys's memory passes, and every state register keeps its RTL encoding.
Otherwise those passes merged array words under new addresses (the dealer's
twelve 4-bit credits became three 16-bit words) and the FSM pass recoded the
inverter's ``phase`` and ``a_step`` one-hot under their RTL names, so that
the sign-off's register-by-register comparison with the RTL found 1,728
registers that differed and 1,016 without a partner. With the change it
matches all 10,739, and the netlist grows by 0.3%.

Both levels are mapped to LVT and RVT cells. At the top, where the setup
misses of the routed design lie in the merge's packing logic and the dealer
(run top_signoff_01), setup repair after the clock tree and after global route
may also swap a cell to its SLVT twin of the same footprint. Every other
step keeps SLVT cells out, so that their share stays far below the
specification's quarter of the cells, and each repair prints the share.

Floorplan
---------

The block is a strip four times as wide as tall, between the grid memory to
the north and the LDPC decoders to the south. Tiles sit in two rows of
NUM_TILES/2 columns with the spine between them. North-row tiles are placed
R0 and south-row tiles MX, so that one abstract serves both and every tile's
pins lie on the edge that faces the spine. Channels between tiles are at
most 10 um, the most that the modem floorplan allows.

.. list-table::
   :header-rows: 1

   * - Item
     - As built, twelve tiles
   * - tile outline
     - 150.93 x 98.28 um
   * - column pitch
     - 160.704 um
   * - channels between tiles
     - 9.774 um
   * - spine height
     - 36.72 um
   * - margins north, south, west, east
     - 5.238, 5.13, 15.12, 5.022 um
   * - die
     - 974.592 x 243.648 um

The tile outline comes from the tile's cell area, scan flops included, at 58%
utilization, with a width of 1.55 times the height, so that six columns in
two rows make the 4:1 strip. Tiles sit on a 0.432 um grid, the common
multiple of the 0.054 um site and the 0.048 um M5 pitch, so that one abstract
lines up with the top's rows and tracks in every column. The column pitch is
the largest multiple of 0.432 um within the tile width plus 10 um. The die
width is 15.12 + 5 x 160.704 + 150.93 + 5.022 = 974.592 um, the height a
quarter of that, and the spine takes the height that the two tile rows and
the margins leave. Rows cover the tile rows and the spine from the west
margin to the last column, so the north, south and east margins hold no
cells.

The RE pins lie on the north edge over the two centre columns on M7 and
cross the north row on M7 to the ingress at the centre of the spine. The LLR
pins lie on the south edge over the centre columns on M7. AHB-Lite, clock,
reset and scan pins lie on the west edge on M4 and M6. The centre of the
spine holds the ingress, the dealer's root, the end of the reduction, the
inverter and the merge. The distribution, reduction and broadcast buses run
along the spine on M4 and M6, with a register stage at every column.

The spine is under a fifth full, but its cells gather at the centre. They
are placed at a target density of 45%, because the clock tree, the repairs
and the hold cells add 25 to 30 points to the densest 10 um windows there,
and windows at 91% before the route held the router's last violations at
a target of 60% (run top_route_08). Every input but the two clocks meets a
buffer at its pin, and the net between them is fixed for the rest of the
flow, so that no repair drives logic from the pin. The flow's port
buffering leaves ``scan_en`` and ``test_mode``, which the functional SDC
holds constant, so the placement stage buffers them itself. Each LLR
port's buffer is a BUFx12f at the spine's south edge above its pin, so
that it alone drives the wire over the south row, and the output register
and its inverter stand beside it, since the inverter is too weak for the
wire from the merge. Buffers that the repair inside placement put between
the register and the inverter are removed.

The tile routes signals on M1 to M5. Its pins lie on the spine edge on M5 in
the order of the spine's buses. The top routes signals on M1 to M7, and M8
and M9 carry power.

Clocking
--------

``core_clk`` enters at the west end and runs along the spine to a root at
its centre, from which a balanced tree reaches the spine's registers and
every tile's clock pin. The spine's own registers are delayed to match the
tile's internal insertion delay, so that the compute-clock skew across the
hierarchy stays within 100 ps. ``fabric_clk`` serves only the AHB-Lite slave
and its registers at the west end.

Each level's tree is built by OpenROAD's tree builder after placement, from
BUFx4 to BUFx24 LVT buffers, with clock wires estimated on M5 in the tile
and M6 at the top. The top is built against the timing views of the routed
tile, whose ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give
the tile's insertion delay, and the builder delays the top's register tree
to match it.

At the top, a trunk of six BUFx24 buffers, fixed on the spine's middle row,
carries ``core_clk`` from the west pin to the die's centre, and the builder
starts its tree from the trunk's last buffer. Without the trunk the
registers arrived 1,006 ps after the pin on average at SS and branches on
opposite ends shared almost none of their path, so the 5% derates cost up
to 100 ps between them (run top_cts_01).

The builder puts the clock gates and the tiles on one tree and the ungated
registers on another, and balances the branches behind the gates only
coarsely: in the tile one gate's registers arrived 30 ps ahead of the
ungated ones and a 20-level path into them missed setup by 18 ps (run
tile_route_02), and at the top the tiles' clock pins came up to 65 ps
apart. After the tree, the flow therefore adds delay cells ahead of the
clock pin of each gate whose registers arrive, on average, more than a
threshold ahead of the ungated registers' mean (10 ps in the tile and
20 ps at the top, with BUFx4 and BUFx24 stages), and ahead of each tile
clock pin more than 20 ps ahead of the latest one. An HB4 delay cell, first
used at the top, added about 97 ps where 55 were counted and turned early
gates into gates up to 73 ps late (run top_grt_03). At the top, a gate
whose registers arrive more than 20 ps after the ungated mean has its clock
pin moved up the tree, past as many buffers as its lateness is worth but
never onto the trunk (buffers that it leaves without a load are removed),
and a tile clock pin more than 60 um from its driver
gets BUFx24 repeaters at most 60 um apart, since the builder left three
pins on 117 to 175 um of wire at slews up to 412 ps. With both, the gated
branches lay within -22.8 and +19.6 ps of the ungated registers at SS and
hold repair in the stage inserted 5,720 buffers instead of 7,359 (run
top_grt_04).

The tree is balanced on estimated wires, on which the top's clock nets are
counted as M6. Global routing puts some of them, one of the trunk's nets
among them, on M4 and M5, and the delay chains' short nets gain via delay,
so that at the first global route of run top_grt_05 the registers of 62 of
the 143 gates arrived 22 to 144 ps after the ungated ones. Keeping the
clock nets on M6 and M7 made setup 41 ps worse at that route and left hold
unchanged (run top_grt_05). The flow therefore balances the top's tree a
second time in a stage of its own: it routes the top globally, moves the
late gates up, removes the buffers that they leave without a load, delays
early gates against the same threshold, aligns each tile's clock pin with
the ungated registers' mean less the tile's insertion delay, and writes a
database. An early pin gets BUFx24 stages, and a late one loses the delay
stages that the clock-tree stage put ahead of it. Aligned with the latest
tile instead, every tile followed one pin that the route had made 114 to
159 ps late, and the tiles' registers arrived 127 ps after the spine's
(run top_route_09). The stage then moves the LLR port registers between
clock leaves, as the clock-tree stage does, and removes once more the
buffers left without a load: a leaf buffer that drives nothing keeps the
stage's guides on its output net, no later global route replaces them,
since the global router skips a net of one pin, and the detailed router
stops on such a net (DRT-0222). The route stage checks before it starts
that no net of fewer than two pins carries guides. Done in the session that repairs, these odb edits left the
parasitics estimator in a state in which ``repair_design`` stops (EST-0104,
run top_grt_06). In run top_grt_07, whose tree was built against the routed
tile's views, the first global route read hold -56.4 ps before the stage
and -51.1 ps after it, against -118.4 ps in run top_grt_05.

A full global route moves the clock's branches with the signal nets around
them, and with them timing: repaired to -3.7 ps and then to -14.6 ps, the
top read -40.5 ps and -52.4 ps after the next full route (run top_grt_07).
The global-route stage therefore repairs once on its first route and routes
again in full, since the scan links' delay cells are made by odb and the
router's incremental mode cannot follow them. A further stage repairs
setup and hold once more inside the incremental mode, with every new cell
made by the resizer, so that only the touched nets are routed again and
the clock keeps its routes. The skew across the hierarchy is measured on
the flat design by the project's own script.

The repair at placement buffers ``scan_en`` for slew alone, as a chain of
about a hundred strong buffers along the spine, which reached
``u_tile[11]/scan_en`` 633.6 ps too late in shift mode (run top_grt_10).
Setup repair in shift mode stopped the global router inside the
incremental mode (GRT-0229), so two more stages precede the detailed
route. The first (``flow/scripts/top_grt_full.tcl``) repairs setup in
shift mode and slew with ``scan_en`` freed, delays the clock gates whose
enable misses setup, legalizes and routes the top in full. The second
(``flow/scripts/top_grt_final.tcl``) repairs slew, setup, and hold in both
modes inside the incremental mode, legalizes, and then repairs slew once
more. Its setup repair removes no buffers: for a removed buffer the
incremental router joins the routes of the two nets that it stood between
and keeps their union, repeated segments included, without routing the
net again, and the repeats count in the net's estimated wire. It repairs
slew once more because legalizing the hold cells in the inverter's crowded windows moved a few
cells by up to 50 um and the wires so made cost 188 ps of
setup (run top_route_08). A second setup repair at that point stopped the
router (GRT-0228).

A clock gate's clock pin is reached ahead of its registers by the gated
tree below it, so a late enable misses the gating check while the
registers have slack. Clone 4 of the merge's skid gate stands by the
``llr_tready`` pin, was clocked 337 ps before the registers' mean arrival,
from which the port's budget counts, and missed by 109.9 ps (run
top_grt_10). Each gate whose enable has less than 40 ps of setup slack
gets a chain of BUFx24 stages (about 27 ps each at SS) ahead of its clock
pin, enough for 40 ps of slack, as far as its registers' launch slack
allows less 40 ps. The margin covers what the later hold cells,
legalization and extracted wires take, 26 ps on the merge's output gate
in run top_signoff_06. The hold misses that the later clock makes at those registers are
repaired in the incremental round.

The tree builder does not hold its cluster diameter on the registers'
leaves, which spanned up to 297 um of the spine and gave the far registers
clock slews over 200 ps (run top_cts_03). After the tree, the clock pins of
every clock net that a buffer or a gate drives are cut into groups no wider
than 40 um, first along x and then along y, and each group gets a BUFx12f
at its centre, with repeaters at most 60 um apart where the group lies
farther than that from the driver. A register of the LLR stream that is
clocked more than 20 ps from the stream's mean then moves to the ungated
clock net within 40 um whose registers are clocked nearest that mean, after
the tree and again after the second balancing, since ``llr_tvalid`` missed
the port-skew limit of 50 ps by up to 31 ps (runs top_signoff_02,
top_cts_04), and by 0.55 ps with the registers held within 30 ps (run
top_signoff_06). On the layout of run top_route_11 the port skew was
81.0 ps at SS, worst at ``u_merge/llr_tdata[36]``, since the arrivals on the
extracted wires differ from the global route's estimate on which the
registers were moved (run top_signoff_08); the clock moves after the
route, below, work on the extracted wires. The scan stitching after placement puts each synchronizer's
second stage directly behind its first stage, so that the first stage
feeds nothing else.

Hold read 41 ps worse at FF on the extracted wires than on the global
route's on the tiles' token outputs into the merge's column registers (run
top_route_03), and slew up to 470 ps on pins that the repair at global
route had passed under 320 ps. Because the routed top takes no new cells
without a second full detailed route, the repairs before detailed routing
work to margins: a hold uncertainty of 50 ps, in place of the SDC's 10 ps,
at every register that a tile output reaches through at most two cells,
and a slew margin of 40% and a capacitance margin of 20% in the repair at
global route. The last repair round before the route also gives the tiles'
clock pins, at which a tile's inputs are checked, a hold uncertainty of
50 ps, because the extracted wires took the dealer's RE data into tile 11
from +13.2 to -39.5 ps at FF (run top_route_07). Hold cells added to a
routed top and routed over its kept wiring drove the router to over a
million violations in its first pass on the tile (run tile_repair_01), so a
repair after the route takes a full detailed route.

The flow's hold repairs in shift mode run in the functional session with
``test_mode`` at 1 and ``scan_en`` free, with a maximum input delay of
4 ns minus nine functional periods (-5 ns), so that its paths have the setup slack
of the 10 ns shift period. Repairs of slew and capacitance free ``scan_en``
too, since the functional SDC holds it constant and the repair leaves a
constant net alone.

The top's detailed route stops after its 33rd pass, because run top_route_06
reached 2 violations in its 32nd pass and spent more than two hours of
later passes without removing them.

Violations that the detailed route leaves are cleared by a stage of
their own (``flow/scripts/top_route_clean.tcl``). Each signal net that the
router's last report names loses its wires and is routed again by a
second detailed route over the kept wiring. Where violations remain,
every signal net of the cells within 1 um of them, then within 3 um, is
routed again the same way, and the stage fails if any violation remains
after the third round. Each round's route starts with a pass over the
whole top and stops after its tenth pass. In its first form, without
that limit, the stage's first round took the 2 violations of run
top_route_07 to 1 by its 5th pass and kept it through its 35th, when it
was stopped.

A stage between the clean-up and the Vt swaps brings the clock arrivals
at the port registers near their mean on the routed wires
(``flow/scripts/top_clock_eco.tcl`` and
``flow/scripts/top_clock_eco_apply.tcl``, ``make top-clock-eco``), since
the balance stage works on the first global route's estimate: on the
extracted wires of run top_route_11 the registers behind two clones of
the ingress's RE gate were clocked 66 to 94 ps before the mean of the 744
port registers of ``core_clk`` at SS, those behind three clones of the
merge's LLR output gate 44 to 75 ps after it, and sign-off read a port
skew of 81.0 ps (run top_signoff_10). It is not yet part of the default
flow: the Vt swaps read it with ``TOP_ECO_SOURCE=clocked``. The first
session extracts the cleaned routed database and finds the registers on
paths from the inputs and to the outputs. A clock gate whose registers
are at least half port registers moves as a whole, and otherwise a port
register moves alone, when its port registers lie more than 35 ps from
the mean at SS. The mean is that of every register of ``core_clk``, the
clock gates and the tiles aside, the mean from which the port budgets
count; the stage reads late arrivals, about 5% above the
figure midway between early and late that sign-off reads. Measured from
the port registers' own mean, as in the stage's first form, the worst
late register read 5.9 and 8.4 ps under sign-off's figure (runs
top_signoff_10 and top_signoff_11); on the cleaned database of run
top_route_13 the mean of all the clock's registers stood 7.8 ps under
the port registers' own. A move takes the gate's or register's clock pin up its
own driver chain, past one to three buffers, which keeps its wire and
gains the buffers' delay, or puts one to four BUFx24 stages (about 27 ps
each at SS) ahead of the pin. Of these, the move that brings the group
nearest the mean is made, as long as no path that enters or leaves the
group gets worse and ends under 3 ps of slack. A shift at FF counts as
0.67 of the shift at SS, as the arrivals on this top stand; a path whose
far register moves counts the difference; the clock path that the move
makes private to the group costs every such path 5% of its delay, for
the derate's lost common-path credit; and an RVT gate's enable may count
on 15 ps of the 21 ps that its LVT twin gains in the Vt-swap stage. A
scan link that a move would take under the margin gets delay cells at
its SI instead (HB4xp67, about 30 ps each at FF), since a scan input
reaches nothing else and shift mode has ten times the period. The choice
is made three times over, each time with the other groups' last choices
in place, and a choice that no longer holds at the end is dropped. The
second session makes the moves and the SI delay cells on the cleaned
database, removes the clock buffers left without a load, legalizes the
new cells with every other cell locked, and routes the touched nets
again over the kept wiring, with the clean-up's rounds where violations
remain. The trials that set these rules are in run top_route_12. Moves
to other clock nets with a sink near the pin were tried and dropped: two
of the merge's gates came 32 ps later and 5 ps earlier than the 42 and
44 ps of advance that the nets' nearest sinks promised, and a move
changes the load of both nets, which the plan does not count: two clock
leaves moved for 7 ps stand at the ends of scan links that then missed
hold at FF by 17.0 ps (run top_signoff_11). The moves are made in a session of their
own because after extraction in the same session the detailed router
took every net for unrouted and routed the whole top over its wires
(4,720,287 violations in its first pass, then a crash in its
connectivity check). The router can stop on a pin of an untouched net
that has lost its access point among the kept wires (DRT-1231, on a scan
flop's SE pin in the inverter); the make rule then adds the pin that the
log names to a list, whose nets lose their wires too, and runs the
second session again, at most six times.

The Vt-swap stage (``flow/scripts/top_eco.tcl``) reads the cleaned
database, or the clock moves' one, with its extracted parasitics and
repairs setup. The resizer
leaves clock gates as they are, so a gate that misses its gating check
takes its LVT twin, whose enable setup is shorter at SS (ICGx4, 50.8 ps
against 72.2 ps at 40 ps of enable and 20 ps of clock slew). Setup is then
repaired by Vt swaps alone, which keep every cell's footprint and pins, so
that no wire changes. Hold misses left on the routed wires are treated
the same way in the other direction: on every path under 5 ps of hold
slack at FF, each data cell takes its RVT twin if every path through it
keeps 40 ps of setup slack at SS. A swap gains only a few ps on the strong
buffers that long wires carry (2.6 ps on the RE port path of run
top_grt_09), so this catches small misses only. Inside the global router's incremental mode each
swap took the wires of the cell's nets away, and outside it the resizer's
first swap crashed in the router's callback, so the swaps are found in one
session and applied to the database by odb in a second one, which fails if
a net loses its wires. Shift mode is a second SDC, which that session
does not time, so a third session (``flow/scripts/top_eco_shift.tcl``)
reads the swapped database with the shift SDC and gives each cell of a
path under 5 ps of setup slack its SLVT twin where every hold path
through it keeps 40 ps at FF; its swaps are applied the same way. It
serves ``scan_en``, which the repairs before the route buffer as a string
of repeaters along the spine, 562.1 ps late at SS on the extracted wires
(run top_signoff_08), and which is held at 0 in func mode; the hold
condition leaves the repeaters near the port, whose registers have little
hold slack, as they are (run top_route_11). The final stage reads the
database of the last of these sessions.

A repair stage on the routed database (``flow/scripts/top_repair.tcl``,
``make top-final TOP_ECO_SOURCE=repaired``) stays available but is not in
the default flow. It relinks the scan chains at the synchronizers, moves
the LLR stream's registers as above, repairs slew, capacitance and hold at
FF in both modes on the extracted wires with margins of 10%, 10% and
5 ps, legalizes only the new cells, and routes the top again. The router
could not route the touched nets alone: with the first global route's
guides kept it routed the whole top over the old wires (4,086,651
violations, then a crash, run top_route_03), and with the untouched nets'
guides taken off it counted 1,230,660 violations in its first pass (run
top_repair_01). That stage extracts the routed wires in the same session
before it routes, which on the clock moves' stage below made the router
take every net for unrouted; whether that was also the cause here was
not tried. The stage therefore destroys every signal net's wires and
routes the whole top again, which took two and a half hours and turned
setup from -76.1 ps to -295.2 ps while hold improved from -37.6 ps to
-20.5 ps (run top_route_04).

At the top's first global route the gated branches were the widest source
of skew: the RTL's ICGx1 drove its gated tree's root at a 284 ps slew, and
the registers behind one dealer stage's gate, spread over 280 um, were
clocked 200 ps after those of the next stage (run top_route_01). The top's
clock-tree stage therefore swaps every clock gate to ICGx4 and clones each
gate whose registers span more than 60 um, splitting them at the median of
the longer side until each group fits and placing each clone at its
group's centre, before the tree is built; 85 gates become 130. The clones
share the gate's clock and enable, and the enables are buffered again. The
first global route of a trial with this stage read setup -82.2 ps and hold
-99.1 ps before repair, against -168.4 and -192.9 ps without it (run
top_grt_02).

Configuration crosses from ``fabric_clk`` to ``core_clk`` by a four-phase
handshake, and status crosses back by another. In each handshake the
source's data register is never reset, and the destination's acknowledge
follows the synchronized request through a destination reset, which clears
only the destination's valid flag. A source reset lowers the request at
once, and the source then starts no request for 16 of its own cycles, so
that a late acknowledge of the cut request is never taken for the next one.
This holds for a destination clock up to four times slower than the source
clock. The fabric side learns of a core reset from a synchronized copy of
``cfg_valid`` and sends the configuration while that copy is low. The raw resets enter
two-flop synchronizers. Every crossing is bounded by one ``core_clk`` period
of data delay.

Resets
------

Each reset is synchronized in its own domain, in assertion and release. The
core reset reaches the tiles through a register pipeline along the spine.
Every register that has a reset resets synchronously, because ASAP7's scan flops have no
asynchronous reset. What a reset of one domain alone does is given in the
interface manual, section "Resets of one domain alone".

Scan and clock gating
---------------------

Every register but the reset synchronizers' is a scan flop. Register banks
with a common enable are clocked through ``irc_clock_gate``, whose test
enable is ``scan_en``. In ``shift`` mode ``test_mode`` is 1 and holds the
synchronized resets released, and both clocks run at 10 ns. ``scan_en`` is 1
while the chains shift and falls for the capture, so it is timed in that mode
like a data input, with 40% of the period outside the block. Its change must
settle at every scan flop's SE pin and every clock gate's test enable within
one shift cycle. The tile has four chains. The top has 32 chains, which pass through
the tiles' chains in column order and the spine's own registers, each within
one clock domain.

The flow replaces every flop by its scan twin after floorplanning and
stitches the chains by location after global placement. In the tile, the
flops are cut into four vertical slabs, one for each chain, and each slab is
walked up and down in four columns, so that every chain starts and ends near
the spine edge. ASAP7's scan flop has only an inverted output, so each chain
inverts at every flop. The top's chains are arranged as follows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
   * - 0 to 23
     - chain 2t takes chains 0 and 1 of tile t, and chain 2t + 1 takes its
       chains 2 and 3, in tile order, so in column order
     - ``core_clk``
   * - 24 to 30
     - the spine's other ``core_clk`` flops, whole clock-gate groups first,
       each to the chain with the fewest flops, then the ungated flops to
       even the counts
     - ``core_clk``
   * - 31
     - the ``fabric_clk`` flops of the AHB-Lite slave and the handshakes
     - ``fabric_clk``

The flops that chains 0 to 23 take in the spine are ungated, two in every
40 um bin west of the tile, so that no link is longer than a bin. Chains 24
to 30 run east through every other ungated flop and back west through the
rest, and on the way back take each of their clock-gate groups, east to west,
where the walk reaches the group's east end. A link between flops behind
different clock gates sees the skew between two branches of the tree, and
this order leaves about two such links for each gate, where a walk in order
of place had 7,377 of 10,655 (run top_grt_02).

No chain ends on the first stage of a synchronizer. The longest chains are
the tile pairs, of about 3,500 flops.

Power grid
----------

The tile has M1 and M2 rails and M5 straps, 0.12 um wide at a 5.4 um pitch,
which are its supply pins. The top has an M8 and M9 mesh, with M8 straps
1.2 um wide at a 5.4 um pitch and M9 straps 1.6 um wide at a 21.6 um pitch,
and via stacks of four cut rows through M6 and M7 to the tiles' M5 straps
and to the spine's own M5 straps. At a 10.8 um M8 pitch the top's IR-drop
analysis put 14.7 mV (2.10%) on the north tiles, whose supply pins then met
M8 up to 5.4 um from their centre row, and 7.0 mV (1.00%) at 5.4 um, in a
trial that rebuilt only the grid of the routed top (run top_ir_01). The
spine's M5 straps stop 0.27 um short of a tile, one row inside its placement
halo, so that the rail on the halo's edge is joined to them. Where they
stopped at the halo's edge, that rail had no via for the length of a tile
and the spine's VSS dropped 68.6 mV there. The cut pitch is 0.078 um up to M8 and 0.114 um between M8 and M9,
the pitches at which the kit's via spacing holds. The static IR-drop limit of 3% per rail
is shared as 1% in the tile and 2% in the top, since their drops add.

Tile port budgets
-----------------

Every tile port is registered inside the tile. The spine drives each tile
input from a register at the tile's column and captures each tile output in
a register there, so the wire outside the tile is at most the channel and
half the spine. Inputs and outputs are therefore given 500 ps outside the
tile, counted from the mean clock arrival at the tile's registers, and the
tile keeps the other 500 ps less uncertainty for its own buffering.
In ``shift`` mode every tile port, ``scan_en`` included, has 40% of the
10 ns period outside the tile, as the block's ports have.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - tile
     - ``irc_tile_in``
     - registers every tile input, sorts pilot and data REs, allocates tokens
   * - tile
     - ``irc_residual``
     - r = y - h p, stacked to eight 16-bit values
   * - tile
     - ``irc_cov_acc``
     - 36 multiply-accumulates per pilot in two lanes, drain on command
   * - tile
     - ``irc_combiner``
     - groups the combiner units below
   * - tile
     - ``irc_factor_bank``
     - two banks of 36 x 18 bits and an exponent
   * - tile
     - ``irc_whiten``
     - z, g1 and g2: 108 multiply-accumulates per data RE in six lanes
   * - tile
     - ``irc_solve2``
     - Gram matrix and matched filter in three lanes, 2x2 solve and
       reciprocals on a fourth multiplier
   * - tile
     - ``irc_demap``
     - max-log LLRs per real dimension, Qm 2 to 8, one multiplier
   * - tile
     - ``irc_llr_queue``
     - in-order token queue of eight entries
   * - both
     - ``irc_mult``
     - signed multiplier, radix-4 Booth recoding and a carry-save tree, two
       stages
   * - top
     - ``irc_re_ingress``
     - AXI4-Stream slave, skid buffer, segment and slot tracking
   * - top
     - ``irc_dealer``
     - round-robin selection, credits, two distribution buses
   * - top
     - ``irc_cov_reduce``
     - staggered drain commands, column adders towards the centre
   * - top
     - ``irc_chol_inv``
     - 1/N scaling, loading, normalization, inverse Cholesky factor
   * - top
     - ``irc_rsqrt``
     - reciprocal square root, table and one Newton step
   * - top
     - ``irc_factor_bcast``
     - factor broadcast from the centre to both ends
   * - top
     - ``irc_llr_merge``
     - token collection in dealing order, LLR packing, output register
   * - top
     - ``irc_bundle_seq``
     - pilot-segment spacing, drain and load sequencing, turnaround counter
   * - top
     - ``irc_ahb_regs``
     - AHB-Lite slave, registers, configuration and status transfers
   * - both
     - ``irc_clock_gate``, ``irc_sync``, ``irc_reset_sync``,
       ``irc_cdc_handshake``
     - wrappers for the ICG cell, synchronizers and the four-phase handshake

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every internal signal is on ``core_clk`` unless named otherwise. A ``valid``
is a one-cycle pulse with its data. ``pil_re``, ``pil_sign``, ``dat_re``, ``dat_bank``
and ``dat_qm`` are held from their valid until the next RE is selected, at
least 20 cycles later.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``irc_tile_in``
     - ``irc_residual``
     - ``pil_valid``, ``pil_re[255:0]``, ``pil_sign[1:0]`` (bit 0 I, bit 1 Q)
   * - ``irc_residual``
     - ``irc_cov_acc``
     - ``res_start``, ``res_vector[127:0]`` (r[e] in bits 16e+15 : 16e). r[e]
       is written one cycle after r[e-1], and ``res_start`` is high in the
       cycle after r[1] is written.
   * - ``irc_tile_in``
     - ``irc_combiner``
     - ``dat_valid``, ``dat_re[255:0]``, ``dat_bank``, ``dat_qm[1:0]``
   * - ``irc_tile_in``
     - ``irc_combiner``
     - ``fw_valid``, ``fw_bank``, ``fw_addr[4:0]``, ``fw_data[35:0]``,
       ``fw_exp[5:0]``
   * - ``irc_tile_in``
     - ``irc_llr_queue``
     - ``alloc_valid``, ``alloc_desc[3:0]`` (the token descriptor)
   * - ``irc_combiner``
     - ``irc_llr_queue``
     - ``fill_valid``, ``fill_llr[63:0]``, in the order of ``dat_valid``,
       77 cycles after it
   * - ``irc_bundle_seq``
     - ``irc_cov_reduce``
     - ``drain_start``
   * - ``irc_bundle_seq``
     - ``irc_chol_inv``
     - ``par_count[6:0]`` (N), ``par_diag[17:0]``, held from ``drain_start``
       until the first sum
   * - ``irc_chol_inv``
     - ``irc_rsqrt``
     - ``in_valid``, ``x[16:0]``, then ``out_valid``, ``g[16:0]`` and
       ``e[3:0]`` seven cycles later, held until the next result. Inputs are
       at least four cycles apart.
   * - ``irc_cov_reduce``
     - ``irc_chol_inv``
     - ``sum_valid``, ``sum_term[27:0]``, terms 0 to 35 on consecutive cycles
   * - ``irc_chol_inv``
     - ``irc_bundle_seq``
     - ``inv_idle`` (a new sum stream may start, also while a factor is
       held), ``res_valid`` (level: a factor is held; falls in the cycle
       after ``bcast_done``)
   * - ``irc_chol_inv``
     - ``irc_factor_bcast``
     - ``res_entries[647:0]`` (entry k in bits 18k+17 : 18k), ``res_exp[5:0]``
   * - ``irc_bundle_seq``
     - ``irc_factor_bcast``
     - ``bcast_start``, ``bcast_bank``
   * - ``irc_factor_bcast``
     - ``irc_chol_inv``, ``irc_bundle_seq``
     - ``bcast_done``: every tile holds the factor; frees the result
   * - ``irc_re_ingress``
     - ``irc_dealer``, ``irc_bundle_seq``
     - ``head_valid``, ``head_data``, ``head_desc``, ``head_slot``,
       ``head_any``, ``head_open``, ``head_close``, ``head_pilot``,
       ``head_parity``, ``head_count``
   * - ``irc_dealer``
     - ``irc_re_ingress``
     - ``head_claim``, ``head_take``
   * - ``irc_bundle_seq``
     - ``irc_re_ingress``
     - ``next_ok``
   * - ``irc_bundle_seq``
     - ``irc_dealer``
     - ``deal_hold``, ``deal_bank``, ``deal_drop``
   * - ``irc_dealer``
     - ``irc_bundle_seq``
     - ``deal_fire``, ``deal_latency``, ``deal_count``
   * - ``irc_llr_merge``
     - ``irc_dealer``
     - ``credit_valid``, ``credit_tile``
   * - ``irc_llr_merge``
     - ``irc_bundle_seq``
     - ``pop_count``
   * - ``irc_ahb_regs``
     - core
     - ``cfg_diag_load[17:0]``, ``cfg_valid`` (the core holds a value since
       its reset), ``cfg_new`` (pulse on each capture)
   * - core
     - ``irc_ahb_regs``
     - ``st_seg_err`` (sticky since core reset), ``st_config_bundle[23:0]``,
       ``st_config_valid``, ``st_turnaround[31:0]``, ``st_bundle_count[31:0]``
