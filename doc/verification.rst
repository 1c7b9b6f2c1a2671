Verification
============

Lipari-IRC is verified against the C reference model in ``model/``, which
defines every word of the arithmetic bit for bit. The model writes the
bench's input and expected-output vectors from the scenario descriptions in
``tests/cases/*.scn`` (``make vectors``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Unit tests
     - ``make unit``
     - 16 units bit for bit against the model, each on its own, and four
       named runs of the AHB-Lite slave with transfers held in the fabric
       reset (20 runs)
   * - Top-level bench
     - ``make bench``
     - twelve runs of ``tb/irc_tb.sv``, every LLR bit for bit, the stream and
       AHB-Lite rules, the throughput and turnaround figures
   * - Coverage and mutants
     - ``signoff run ... --only coverage,mutants``
     - the bench's reach at both levels
   * - Four-state reset check
     - ``make xcheck``
     - no control output is unknown after reset, in Icarus
   * - Scan shift
     - ``make scan-shift``
     - a pattern flushes through every chain of the final netlists
   * - Model check
     - ``make model-check``
     - the fixed-point model against double precision

The tile is tested where it stands, inside the top's bench, through the
instance ``dut.u_tile[0]``.

Two bench runs gather cases at the edges of the stream and register rules,
each case judged on its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checked
   * - ``segment_ends``
     - ``empty_data``: a D(0) of one bubble-only beat with ``re_tlast``,
       then a slot with D(0) and D(1) so
     - every LLR against the model with its bundle's own factor, SEG_ERR
       clear, and each P(k+2) accepted no sooner than the pilot-segment
       spacing and factor k+1's turnaround after P(k+1)
   * - ``segment_ends``
     - ``hold_tlast``, ``hold_change``, ``hold_slot``: 63 bubble-only beats
       after a segment's last valid RE, the segment then ended by
       ``re_tlast`` on a bubble-only beat, by the next segment's
       descriptors and by a slot start; ``hold_control`` the same with 62
     - LLRs, SEG_ERR and BUNDLE_COUNT
   * - ``registers``
     - AHB-Lite transfers sampled at the edge at which the fabric's internal
       reset asserts, at its releasing edge, and at a releasing edge one
       edge before the next pulse asserts
     - wait states and the register values after the reset
   * - ``registers``
     - SEG_ERR cleared, a core reset, and a slot-start beat whose REs
       differ in parity 0 to 23 cycles after ``re_tready`` rises
     - SEG_ERR set 200 fabric cycles later at every offset
   * - ``registers``
     - TURNAROUND read back to back over 24 core resets, each slot started
       a cycle later
     - the last turnaround never above the largest

Coverage and mutants
--------------------

The figures below are from the CI run at commit 2f0227c.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``irc_tile``
     - 100%
     - 100%
     - 28 of 30
     - 19 of 20
   * - ``irc_top``
     - 97.2%
     - 94.3%
     - 28 of 30
     - 20 of 20

Five mutants survive. Each was traced through the RTL, and none can change
an output of ``irc_top`` under any input, for the reasons below. They stay
listed as survivors, since no proof tool decided them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no output changes
   * - tile, ``irc_demap`` line 158, bit 9 of the dimension-1 floor
       constant inverted
     - Every candidate metric is at least -545,969, because the 20-bit
       quotient is at least -2^19 and the level constant at most 21,681.
       Every used bit has a level labelled 1 in its scan, which replaces the
       floor whatever its value, and unused bits are forced to 0.
   * - tile, ``irc_factor_bank`` line 75, ``fw_addr[0]`` stuck at 1 in the
       enable of bank 1, pair 9
     - Pair 9 also takes pair 8's beat, but the broadcast always sends
       pairs 0 to 17 in order on consecutive cycles, so pair 9 is written
       again with its own data a cycle later, and a bank is read only after
       a complete load. Only a tile bench that loads the factor in another
       order would see it.
   * - tile, ``irc_llr_queue`` line 51, the fill search condition stuck at
       1 in ``fill_found`` alone
     - Every fill comes from a data RE that the same tile allocated
       earlier, and the pipeline and queue reset together, so a waiting
       entry always exists when a fill arrives. It would differ only on a
       queue overflow, which the eight credits per tile prevent.
   * - top, ``irc_clock_gate`` line 8, clock inverted at the gate of
       ``u_tile[9]`` bank 0, pair 10
     - The register loads the same data under the same enable half a cycle
       early. A bank is never written while a data RE that uses it is in the
       tile, so the early load is never read.
   * - top, ``irc_chol_inv`` line 759, ``a_k == 3'(k)`` stuck at 1 for
       k = 6
     - Word 6 of P takes extra writes in every ``STEP_NEXT``, but it is
       read only in ``STEP_COLUMN`` of column 7, which does not exist, and
       by the inverse for row 7 after the column-7 pivot has written the
       right value.

Still unreached at the top: 53 entries of the 1/N table, the
negative-overflow arm of the loaded covariance (``irc_chol_inv`` line 852,
for which no residual was found), and the carry of the 16-bit bundle count,
which needs 65,536 bundles.

Four-state reset check
----------------------

Icarus cannot read several of the RTL's SystemVerilog constructs, so the
check elaborates the RTL with Yosys (``read_slang``) into plain Verilog,
without optimization or initial values, and simulates that. The bench
(``tests/xcheck_tb.sv``) holds both resets, releases them, and checks
``re_tready``, ``llr_tvalid``, ``llr_tlast``, ``llr_tkeep``,
``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` in every cycle after the
release. Traffic includes AHB-Lite accesses in the first cycle after each
reset, a one-bundle slot, a core reset alone in mid-segment and a fabric
reset alone in mid-slot. It runs twice: with ``ahb_hready`` driven high
outside the bench's own data phases, as an interconnect with a default
slave does, and with ``ahb_hready`` tied to ``ahb_hreadyout``, as a system
with this slave alone does. ``make xcheck-fault`` runs it on a copy of the
RTL without the ``llr_tvalid`` reset, where it must fail.

The check does not see the following.

* A ``case`` on an unknown select takes its default, as in RTL
  simulation, where gates would give an unknown.
* It runs the RTL, not the synthesized netlist, and the clock gate is a
  behavioural model.
* Scan mode is never entered, and only 16-QAM traffic is sent.
* Outputs are sampled once a cycle.

With ``ahb_hready`` tied to ``ahb_hreadyout``, the check fails. The
data-phase register's unknown power-up state holds itself through the
reset, because the slave keeps every data phase that is pending in reset
and its registers cannot tell one held from power-up from a transfer
sampled at or after the edge at which the internal reset asserts.
``ahb_hreadyout`` is unknown until just after the release, and a read of
DIAG_LOAD after the reset returns unknown bits, so the unknown data phase
completes as a transfer that no master presented. With ``ahb_hready``
driven the check passes. This is an open weakness of the design, listed
in ``signoff/pending``.

The AHB-Lite unit test (``tb/unit/ahb_regs_test.sv``) runs four named
cases of transfers held in the fabric reset, with ``ahb_hready`` driven and
tied: ``both_resets_driven`` and ``both_resets_tied`` (a write whose
address phase is sampled at the asserting edge or two edges later, and a
read of ID, while the core is also in reset), and ``short_core_reset`` and
``short_core_reset_slow_fabric`` (the fabric reset starting one to three
fabric cycles after a core reset of three cycles, with ``fabric_clk`` at
its rated 400 MHz and at a quarter of ``core_clk``). Each checks that the
transfer completes in the second cycle after the release with OKAY and
takes effect, and a monitor checks that ``ahb_hreadyout`` is never high for
a pending data phase while the internal reset is asserted.

Weaknesses of the bench
-----------------------

* The tile is driven only through the spine, so its own protocol freedoms
  (factor beats in any order, pop spacing, drain timing) are not exercised.
* Tile mutants are placed in ``u_tile[0]``, which sees one RE in twelve, and
  which tile takes an RE depends on its position in the stream.
* The stream generator builds an empty data segment only as one
  bubble-only beat with ``re_tlast``, and cannot express an orphan segment
  of the wrong parity, so the ``data_orphan[1]`` path is not tested.
* SEG_ERR is sticky, so a run sees only its first segment error.
* Only ``NUM_TILES`` = 12 is simulated.
