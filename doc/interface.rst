Lipari-IRC interface
====================

Lipari-IRC is the widely-linear interference-rejection combiner of the LTE/NR
handset modem. This manual gives what is seen at the ports of ``irc_top`` and
of its hardened partition ``irc_tile``, and at the AHB-Lite registers. The
arithmetic behind the LLRs is in the specification, section "Arithmetic".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - compute clock, 1.0 GHz, for the RE and LLR streams and all datapaths
   * - ``fabric_clk``
     - in
     - fabric clock, 400 MHz, asynchronous to ``core_clk``, for AHB-Lite only
   * - ``core_rst_n``
     - in
     - active-low reset of the compute domain, asynchronous at the pin
   * - ``fabric_rst_n``
     - in
     - active-low reset of the fabric domain, asynchronous at the pin

Each reset is synchronized in its own domain, assertion and release alike, by
two flip-flops. The internal reset therefore asserts on the second clock edge
after the pin falls and releases on the second edge after it rises, and every
output changes only on a clock edge. A reset pulse must span at least three
edges of its clock. Both clocks must run while a reset is applied.

In ``test_mode`` the synchronized resets are held released, so that scan
shift and capture never reset the scan flops.

RE stream in
------------

An AXI4-Stream slave on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``re_tdata``
     - 512
     - two REs: RE 0 in bits 255:0, RE 1 in bits 511:256
   * - ``re_tuser``
     - 16
     - one descriptor per RE: RE 0 in bits 7:0, RE 1 in bits 15:8
   * - ``re_tlast``
     - 1
     - last beat of a segment
   * - ``re_tvalid``
     - 1
     - beat offered
   * - ``re_tready``
     - 1
     - beat accepted in a cycle with ``re_tvalid`` high; the AND of a
       register and the synchronized core reset, both flip-flop outputs

RE format
~~~~~~~~~

An RE holds, for each receive antenna a = 0 to 3, the received sample y and
the channel estimate h, each as a signed Q1.15 I and Q pair.

.. list-table::
   :header-rows: 1

   * - Bits of the RE
     - Field
   * - 64a+15 : 64a
     - y I of antenna a
   * - 64a+31 : 64a+16
     - y Q of antenna a
   * - 64a+47 : 64a+32
     - h I of antenna a
   * - 64a+63 : 64a+48
     - h Q of antenna a

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 0
     - valid
     - the RE position holds an RE; 0 marks a bubble
   * - 1
     - pilot
     - 1 for a DMRS RE, 0 for a data RE
   * - 2
     - pilot I sign
     - sign of the real part of the QPSK pilot, 1 for negative
   * - 3
     - pilot Q sign
     - sign of the imaginary part of the QPSK pilot, 1 for negative
   * - 5:4
     - modulation
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM (data REs)
   * - 6
     - bundle parity
     - bit 0 of the bundle's index within its slot
   * - 7
     - slot start
     - set on both REs of the first beat of P(0) of a slot

The pilot symbol is p = (sI + j sQ)/sqrt(2), with sI = +1 for a sign bit of 0.
Fields other than valid are ignored in a bubble.

Segments and slots
~~~~~~~~~~~~~~~~~~

For every bundle k of a slot the stream carries a pilot segment P(k) and a data
segment D(k), in the order P(0), P(1), D(0), P(2), D(1), ..., P(K-1), D(K-2),
D(K-1). Every segment ends with ``re_tlast``. A data segment may hold no
valid RE, as a beat of bubbles with ``re_tlast``, and still counts as the
data segment that the order puts there. A beat of bubbles with ``re_tlast``
that ends no segment is such a data segment; behind D(K-1) it is one whose
pilot segment is not in the slot. All valid REs of a segment carry
the same pilot bit and bundle parity. A pilot segment holds 1 to 64 valid
pilots. A slot holds up to 255 bundles. The grid memory starts D(k) at least
400 cycles after the last beat of P(k) is accepted.

Dealing is by RE position: RE p of the b-th beat of the slot is RE 2b + p and
goes to tile (2b + p) mod NUM_TILES. Before the first beat of a slot the
spine deals bubbles to the rest of the round, up to NUM_TILES/2 - 1 beats, so
that every slot starts at tile 0. A bubble is dealt like an RE. Its tile
spends the slot and it yields no LLRs, so a segment of odd length may end with
a bubble in RE 1 of its last beat. A bubble may stand in any position.

Rules at the RE port
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - first beat after the core leaves reset
     - ``re_tready`` stays low until every tile is out of reset and the core
       holds the configuration. Beats are then accepted and discarded until a
       beat with slot start, which begins a slot.
   * - beat with slot start in the middle of a slot
     - the slot in progress ends at once, and the new slot starts. A pilot
       segment that the slot start cuts ends as if by ``re_tlast``, so its
       bundle takes DIAG_LOAD, its factor is computed and counted in
       BUNDLE_COUNT, and CONFIG_BUNDLE may name it. Bundles whose data
       segment has not begun give no LLRs. A data segment that has begun
       gives the LLRs of every valid RE accepted before the slot start, with
       ``llr_tlast`` on its last beat. A slot start never sets SEG_ERR.
   * - valid RE whose pilot bit or parity differs from its segment's, without
       ``re_tlast`` on the beat before
     - the segment ends at the previous beat as if ``re_tlast`` had been set,
       and STATUS.SEG_ERR is set. The new segment waits until the old one has
       been dealt. A missing ``re_tlast`` that no such RE reveals is not
       detected, and the outcome is free until the next slot start.
   * - P(k+1) offered before the spacing H since P(k)'s last pilot has
       passed or before factor k is loaded
     - ``re_tready`` is low from the beat with ``re_tlast`` that ends the
       segment before P(k+1) until that segment has been dealt, the spacing
       has passed and factor k is loaded. After P(0) it waits for factor 0,
       because P(1) and the D(0) of a slot of one bundle look alike until a
       beat is taken.
   * - D(k) offered before factor k is loaded in every tile
     - ``re_tready`` is low from the last beat of P(k+1) until factor k is
       loaded in every tile. After a segment that ended without
       ``re_tlast``, up to two beats of D(k) may be taken into the ingress,
       and no RE of D(k) is dealt before factor k is loaded. A stale factor
       is never used.
   * - beat whose two valid REs differ in pilot bit or parity
     - RE 1 is dealt as a bubble, and STATUS.SEG_ERR is set
   * - data segment whose pilot segment is not in the slot
     - its REs are dealt as bubbles and give no LLRs, and STATUS.SEG_ERR is
       set
   * - ``re_tvalid`` high in the cycles in which ``core_rst_n`` falls
     - a beat may be accepted until the internal reset asserts. From then on
       ``re_tready`` is low. What was accepted in the slot is discarded.
   * - ``llr_tready`` low
     - tiles fill their token queues, after which ``re_tready`` falls. No tile
       pipeline stalls.
   * - the aggregate rate
     - at most one beat every 40/NUM_TILES cycles on average, because a tile
       accepts one RE every 20 cycles at most

The ingress holds a beat that has a valid RE and no ``re_tlast`` until a
later beat with a valid RE or with ``re_tlast`` is offered, so that a segment
end found by a descriptor change still marks the last valid RE of the old
segment. Up to 63 beats without a valid RE in between are taken and dealt
after it. At most 63 such beats may stand between a segment's last valid RE
and the beat that ends the segment. Longer runs are allowed only where the
segment goes on. A core reset in mid-slot loses the rest of that slot, and the
block is back in step from the next slot start without any action by the
source.

LLR stream out
--------------

An AXI4-Stream master on ``core_clk``. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``llr_tdata``
     - 128
     - sixteen LLRs, LLR n of the beat in bits 8n+7 : 8n
   * - ``llr_tkeep``
     - 16
     - bit n marks LLR n as valid
   * - ``llr_tlast``
     - 1
     - last beat of a bundle's LLRs
   * - ``llr_tvalid``
     - 1
     - beat offered
   * - ``llr_tready``
     - 1
     - beat taken

The LLRs of each data RE follow in subcarrier order, the RE's Qm LLRs in bit
order b0, b1, ..., b(Qm-1), packed without gaps. Each bundle's LLRs start in a
new beat. Only the last beat of a bundle may have ``llr_tkeep`` other than
all ones, and its valid LLRs are the low ones. Bytes that ``llr_tkeep`` marks
invalid are zero. An LLR is a signed 8-bit value in steps of 0.5, saturated
to -127 to +127, and is positive where the bit is more likely 0. Pilot REs and
bubbles give no LLRs, and a data segment without a valid RE gives no beat.

``llr_tvalid`` stays high until the beat is taken, and the beat does not
change meanwhile. ``llr_tready`` may stay low for any time, including at
``llr_tlast``. A core reset ends the stream: ``llr_tvalid`` falls at the
fourth ``core_clk`` edge after ``core_rst_n`` falls, and a beat taken at that
edge or earlier was sent, so the LDPC decoders can see a packet without
``llr_tlast``.

AHB-Lite
--------

A 32-bit AHB-Lite slave on ``fabric_clk``. ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``
and ``ahb_hready`` are inputs. ``ahb_hrdata[31:0]`` is driven by registers,
``ahb_hreadyout`` by a register gated by the synchronized fabric reset, and
``ahb_hresp`` (one bit) is tied to OKAY.
Every access reads or writes the whole word at ``haddr[11:2]``, whatever its
size. Bits not listed read as zero and ignore writes. An unmapped address reads as zero and ignores writes. A write to a
read-only field is ignored.

The address phase is sampled in every cycle with ``ahb_hready`` high, reset or
not. A data phase that is pending while the fabric's internal reset is asserted
is held with ``ahb_hreadyout`` low through the first cycle after the reset
releases and then takes effect, whatever the state of the core, so a
transfer that starts in the first cycle after ``fabric_rst_n`` rises is
served once the reset has released. A data phase
that ends at the edge at which the internal reset asserts completes with no
wait state: a read returns the value before the reset, and a write is
overridden by the reset. Otherwise every transfer completes with no wait
state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49524310 + NUM_TILES - 16
     - 31:8 0x495243, 7:0 NUM_TILES
   * - 0x004
     - DIAG_LOAD
     - RW
     - 0x00000020
     - 17:0 diagonal loading, unsigned, LSB 2^-21 of the square of a Q1.15
       sample
   * - 0x008
     - CONFIG_BUNDLE
     - RO
     - 0x00000000
     - 31 valid, 23:8 slot count (slots started since the core reset, 0 for
       the first), 7:0 bundle index: the first bundle that used the
       DIAG_LOAD value now in the register
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x00000004
     - 0 SEG_ERR (sticky, W1C), 1 CORE_READY, 2 CONFIG_BUSY
   * - 0x010
     - TURNAROUND
     - RO
     - 0x00000000
     - 31:16 last bundle turnaround, 15:0 largest since the core reset, in
       ``core_clk`` cycles
   * - 0x014
     - BUNDLE_COUNT
     - RO
     - 0x00000000
     - factors loaded since the core reset

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

DIAG_LOAD is held in the fabric domain and sent to the core by a four-phase
handshake. Its data register is never reset. The core captures it on the
rising edge of its synchronized request only, and a new request waits until
the synchronized acknowledge is low. A write while a transfer is in progress
is sent when that transfer completes, so the core may skip intermediate
values, and always receives the last one written. After either domain leaves
reset the fabric side sends the whole configuration again. CONFIG_BUSY is set
from the write until the core has acknowledged the last value, and also while
the configuration is sent again after a reset. With no other transfer in
progress, a transfer takes at most five ``fabric_clk`` cycles and four
``core_clk`` cycles from the edge at which the write completes until
CONFIG_BUSY clears, and the core holds the value before CONFIG_BUSY clears.
A write during a transfer is sent once the handshake is idle again, at most
four ``core_clk`` cycles and four ``fabric_clk`` cycles after that transfer
ends. CONFIG_BUNDLE.valid reads 0 from a write of DIAG_LOAD
until a bundle has used the value written.

The core applies the value it holds to each bundle at the moment that the
bundle's last pilot is dealt to its tile, which under LLR backpressure can be
long after the port accepted it, and the value travels with that bundle to the
inverter. CONFIG_BUNDLE reports the first bundle so configured with the
value now in DIAG_LOAD. A write whose transfer completes before the last pilot
of P(k) is dealt to its tile applies from bundle k on. Within a few cycles of
that moment the order is free: the bundle is k or k+1, and CONFIG_BUNDLE says
which.

Status transfer
~~~~~~~~~~~~~~~

The core sends a snapshot of its status to the fabric by the same kind of
handshake, continuously. Before the first snapshot after a fabric reset,
CONFIG_BUNDLE, CORE_READY, TURNAROUND and BUNDLE_COUNT read their reset
values. While the core lacks its configuration after a core reset, and until
the second snapshot after it holds it again, they read 0, the values that the
core reset gives them. Because the core's error flag is sticky until the
core reset, SEG_ERR, once cleared, is set again only by an error after the
next core reset. After a fabric reset the first snapshot sets it again if the
core has seen an error since its own reset. CONFIG_BUNDLE, CORE_READY, TURNAROUND and
BUNDLE_COUNT are at most 40 fabric cycles old when read. SEG_ERR is set when a
snapshot reports a segment error that the previous one did not, and is
cleared by writing 1. A write of 1 in the same cycle as a new error leaves it
set.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - the core's pipelines, accumulators, queues and status clear. The
       factor banks keep their contents, which no data RE uses before a
       factor is loaded again. The fabric registers keep their values and DIAG_LOAD is sent
       again. ``re_tready`` stays low until the core holds it. The LLR stream
       ends at once. AHB-Lite is served throughout, and CORE_READY reads 0.
   * - ``fabric_rst_n`` alone
     - the registers return to their reset values, and AHB-Lite transfers
       wait as above. The core keeps its last configuration until the fabric
       sends the reset value again after the release. Status snapshots
       continue. No RE or LLR is lost.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - holds the synchronized resets released
   * - ``scan_in``
     - 32
     - chain inputs
   * - ``scan_out``
     - 32
     - chain outputs

Each chain lies within one clock domain. In ``shift`` mode both clocks run at
10 ns and ``test_mode`` is 1. ``scan_en`` is 1 while the chains shift, and it
may change in the cycle between the last shift and the capture, with 40% of
the 10 ns period outside the block.

Tile ports
----------

``irc_tile`` has no fabric clock. Every port is registered inside the tile,
and a tile is selected at most once in 20 cycles. Its ports face the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - compute clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous active-low reset from the spine's reset pipeline
   * - ``scan_en``
     - 1
     - in
     - as at the top; the spine holds the tile's reset released in
       ``test_mode``
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - the tile's four chains
   * - ``re_sel``
     - 1
     - in
     - the RE on the bus is this tile's
   * - ``re_desc``
     - 8
     - in
     - descriptor as below
   * - ``re_data``
     - 256
     - in
     - the RE, in the stream's RE format
   * - ``cov_drain``
     - 1
     - in
     - one-cycle command to send and clear the accumulators
   * - ``cov_valid``
     - 1
     - out
     - a term is on ``cov_term``
   * - ``cov_term``
     - 24
     - out
     - accumulator k in the k-th cycle of the drain
   * - ``fac_valid``
     - 1
     - in
     - a factor beat is on the bus
   * - ``fac_bank``
     - 1
     - in
     - bank written
   * - ``fac_addr``
     - 5
     - in
     - entry pair 0 to 17
   * - ``fac_data``
     - 36
     - in
     - entry 2a in bits 17:0, entry 2a+1 in bits 35:18
   * - ``fac_exp``
     - 6
     - in
     - the factor's exponent, signed, written with every beat
   * - ``tok_pop``
     - 1
     - in
     - the spine takes the token at the head of the queue
   * - ``tok_valid``
     - 1
     - out
     - a token is at the head of the queue
   * - ``tok_desc``
     - 4
     - out
     - 0 data RE (else empty token), 2:1 modulation, 3 last RE of its data
       segment
   * - ``tok_llr``
     - 64
     - out
     - LLR n in bits 8n+7 : 8n; unused LLRs are zero

The tile's descriptor ``re_desc`` has the stream's bits 5:0. Bit 6 is the
factor bank of a data RE, and bit 7 marks the last valid RE of a data segment.

Tile protocol
~~~~~~~~~~~~~

* The tile registers ``core_rst_n``. A strobe (``re_sel``, ``cov_drain``,
  ``fac_valid``, ``tok_pop``) sampled while ``core_rst_n`` is low is ignored,
  and one sampled at the first edge with ``core_rst_n`` high is taken.
  ``cov_valid`` and ``tok_valid`` are low from the edge after the first one
  that samples ``core_rst_n`` low. The tile reset lasts at least two cycles.
* A pilot RE is accumulated within 30 cycles of the cycle in which its
  ``re_sel`` is sampled. The spine issues ``cov_drain`` no sooner than that
  after the bundle's last pilot, and deals no pilot to the tile from the
  drain until the last term has left.
* When ``cov_drain`` is sampled at edge n, term k is on ``cov_term`` with
  ``cov_valid`` from edge n + 2 + k. The terms of a drain are the sums since
  the previous drain or reset, and the accumulators then start again from
  zero.
* Factor beats may arrive in any order and at any rate. The spine writes a
  bank only while no data RE that uses it is in the tile, from its
  ``re_sel`` until its token is popped.
* Each selected RE, bubbles and pilots included, gives exactly one token, in
  the order of selection. The queue holds eight tokens. The spine keeps eight
  credits per tile, takes one when it selects the tile and returns one when
  it pops a token, so the queue never overflows.
* An empty token has ``tok_desc`` and ``tok_llr`` zero. While ``tok_valid``
  is low, ``tok_desc`` and ``tok_llr`` are zero, and while ``cov_valid`` is
  low, ``cov_term`` is zero.
* ``tok_pop`` sampled at an edge with ``tok_valid`` high removes the head,
  and the next token is shown from the following edge. A tile is popped at
  most once in two cycles.
