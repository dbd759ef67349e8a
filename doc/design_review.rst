=========================
Dinant-HLU design review
=========================

The plan was reviewed before design work began, by working concrete cases through it
and recomputing its budgets. Each row is a case that broke
the plan, with the change made and the test or run that covers it. Rows R2-1 to R2-4
come from a second review of the revised plan. Bench runs are named by their
``+test`` argument, and a covering test marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - E0 and E1 cannot stall, but the request port looked only at queue room. With
       eight lanes whose bucket A falls on eight rows of one bank and batches back to
       back, a third lookup reaches a lane whose two queue entries are full. The
       lookup is lost, that lane's results shift by one batch, and the unit hangs.
     - high
     - Three-entry lane queues with a head pointer, and three credits a lane, taken
       at the request transfer and returned when the slot frees. ``req_ready`` needs a
       credit in each lane.
     - ``+test=conflict`` (back-to-back batches whose lanes collide on one bank over
       eight rows). ``model/hlu_coalescer.m`` (no accepted lookup lost or
       duplicated, credits and queue depth). ``+test=workload`` (``batch_cycles``).
   * - DR-2
     - A seed write with LOOKUP_EN at 1 either waits for a disable that cannot cross
       the same handshake, or is dropped, so SEED_A reads back a value that the hash
       does not use.
     - high
     - Each copy carries CTRL and both seeds and is acknowledged at once. A pending
       seed change closes the request port, and the seeds are put in use once the
       port is closed and no batch is in flight.
     - ``+test=registers`` (a seed written in traffic, with the seeds of each batch
       checked against both seed pairs, the change asserted to happen with nothing in
       flight). ``model/hlu_ports.m``.
   * - DR-3
     - A FIFO pointer behind a clock gate enabled by push never sees its synchronous
       reset, because push is 0 throughout reset. From an all-ones start the FIFO
       looks full and ``res_valid`` rises with garbage, or is unknown in four-state
       simulation.
     - high
     - The clock-gate wrapper ORs its domain's synchronised reset into the enable.
     - Four-state Icarus run (``make reset-x``, on the RTL as Yosys elaborates it):
       no control output is unknown after both resets, and the same harness fails on
       a clock gate without its reset term (``make reset-x-bad``). Sign-off gate-level
       simulation of every bench run from all-ones and random starts passes on the
       partition's synthesized and routed netlists (run bank-s1) and on the top's
       routed netlists, 24 of 24 (runs top-s1, top-s2 and top-s3), and on the
       top's netlist after the fourth ECO stage, 24 of 24 (run top-s8).
   * - DR-4
     - Stitching by location joins a synchroniser's first stage to an unrelated flop,
       or ends a chain on a first stage, and the crossings check fails after layout.
     - medium
     - Each synchroniser is a fixed segment, first stage then second, never at the end
       of a chain. The partition has no synchroniser, and its stitching stops with an
       error should one appear.
     - CI scan check (``scripts/check_floorplan.tcl``) on the partition, and the same
       check on the top's placed database (``make top-floorplan-check``). It fails a
       first stage that is not followed at once by its second stage or that ends a
       chain. Sign-off's crossings check on the routed top passes 8 of 8 once the top's
       crossings are named (``--only crossings`` on the layout of run top-s1). The
       chains stitched again leaf by leaf after the tree pass the same check on the
       global route of run top-r2 (17 checks, none failed), and all 23 chains flush
       there (``make scan-flush-top``). The full sign-off of the routed top of run
       top-r3 passes crossings 8 of 8 with those chains (run top-s2), as does that of
       top-r4 (run top-s3), that of top-e4 after three ECO stages (run top-s6) and that
       of top-e5 after four (run top-s8, SIGNOFF PASS against the partition views of that time),
       whose 23 chains also flush
       (``make scan-flush-top``, 3,232 shift cycles, none failed). On the routed top
       of run top-r7 the sign-off's crossings check passes (run top-s11, whose verdict
       is FAIL on other checks) and the 23 chains flush (3,232 shift cycles, none
       failed).
   * - DR-5
     - The valid bit is not covered by parity. A cleared row keeps its key and good
       byte parity, so one upset of the valid bit gives a silent hit with a stale
       action word.
     - medium
     - Bit 127 holds the complement of the valid bit, and a broken pair counts as bad
       parity. PARITY_INJECT lets the bench store bad parity through the ports.
     - ``+test=parity`` (injected byte-parity errors in every way of every bank, read
       by all lanes, with the miss, PARITY_COUNT and good duplicates checked). The
       valid pair cannot be broken through the ports, so a mutant of its check
       survives the bench. ``make formal-pair`` proves with the Yosys SAT solver, on
       ``hlu_bank`` with its key macros, clock gates and registers cut, that no lane's
       ``match`` of a way is set while ``parity_en_q`` is set and bits 112 and 127 of
       that way's row are equal, for every lane key and every other bit of the row.
       The proof is stated on the partition because the pair is checked in
       ``hlu_bank_parity`` and joined to the match in ``hlu_bank``.
       ``make formal-pair-bad`` runs it on a copy of ``hlu_bank_parity`` without the
       pair term, which is that mutant, and fails with a counterexample.
   * - DR-6
     - A lookup reads bucket B before a move's write and bucket A after the move's
       clear, so a flow present throughout misses in both.
     - medium
     - T, the longest gap between the two reads of one lookup, is specified, and the
       update that removes the old copy must follow the write of the new copy by at
       least T cycles.
     - ``model/hlu_arbitration.m`` (moves with a clear and with an overwrite, T =
       26). ``+test=update`` with ``+move_gap`` set to T (moves at exactly T under
       heavy bank conflicts).
   * - DR-7
     - A batch whose lanes meet no conflict can still wait behind an older lookup in
       its slot and show 11 to 13 cycles, so the latency limit fails although the
       path is 8 cycles.
     - medium
     - A batch free of bank conflicts is defined (slot free on arrival, first
       request won, no update on its banks), and ``latency_cycles`` counts only such
       batches.
     - ``+test=latency`` (the latency of each conflict-free batch).
       ``+test=workload`` (``latency_cycles`` = 9 against 11).
   * - DR-8
     - A quarter turn puts the value macro's M4 pins on a horizontal edge, where no
       M4 wire can leave them, and turns its M4 supply stripes parallel to M5.
     - high
     - No quarter turns. At 8 banks the value macro stands upright at the south end
       of the compare column.
     - Placement of ``hlu_bank`` in run bank-p2. CI floorplan check
       (``scripts/check_floorplan.tcl``, ``macro_orientation``).
   * - DR-9
     - The arbitration loop as first drawn is about 19 gate levels, about 1,050 ps
       at SS with OCV and uncertainty, so it misses 1.0 ns and leaves no room for
       ECO 1.
     - high
     - Pairwise row equality beside the pick, a head pointer in the queue and SLVT
       allowed on the loop bring it to about 13 levels (about 790 ps). The reserve
       for ECO 1 is set by R2-1.
     - Unplaced loop timing at SS, 390 ps of slack, and 347.9 ps with the kept module
       at the pick's input. Placed top of the frozen RTL (run eco-trial), at SS with
       placement parasitics: +128.4 ps row to row, +264.6 ps pending to pending and
       +126.8 ps over the whole loop. With placement repair reading the loop's 810 ps
       constraint, +240.0 ps over the whole loop.
   * - DR-10
     - Flat synthesis merges each table-ID compare into its 112-input AND tree, so
       ECO 2 must force 256 XNOR outputs, about 296 cells, against a limit of 300.
     - medium
     - Each lane-and-way table-ID equality is its own 8-bit term in a kept module,
       joined to the tuple match by a final AND.
     - Trial synthesis of the ECO 2 patch against A0 (``make eco-trial``, run
       eco-trial): 56 cells added, three for each lane's wildcard in ``hlu_bank`` and
       one in each of the 32 ``hlu_tid_match``.
   * - DR-11
     - The top's units add up to about 10,500 flops and 36,000 to 40,000 cells, about
       twice its estimate, and nine chains of 2,000 flops cannot hold the unit's
       flops.
     - medium
     - The top's size is derived from its units. Scan uses 23 chains of at most 1,300
       flops (14 in the band, one a partition, one on ``pclk``), counted from the
       flops of the first placements. The result FIFO depth is trimmed if the
       throughput model allows.
     - Cell counts of the first syntheses, in the runs record. CI scan check (chain
       count, lengths, clock domains) and the shift simulation of every chain
       (``make scan-flush-bank``, ``make scan-flush-top``).
   * - DR-12
     - At 6 banks the 8-bank partition outline gives a die of 1.9:1, and reaching
       2.5:1 needs 51 um channels or 34% utilization.
     - medium
     - The partition outline follows ``NUM_BANKS``, with two side columns of key
       macros at 8 banks and three upright macro columns at 6.
     - Not applicable at 8 banks, the count chosen. The outline follows
       ``NUM_BANKS``.
   * - R2-1
     - The loop's 13 levels cost about 51 ps each, and ECO 1 adds about three, or 150
       to 180 ps. An A0 loop that closes at 900 ps meets a 100 ps reserve and ships,
       and B0 then misses setup by 50 ps or more in a loop that must close in one
       cycle, with only 300 cells to add.
     - high
     - The A0 loop must keep at least 190 ps of slack at SS. Before the RTL freeze,
       the ECO 1 logic is applied to a trial copy of the placed A0 database and
       timed. The pick reads its requesters from a kept module
       (``hlu_bank_candidates``), so that ECO 1 changes only that module's contents.
     - Run eco-trial (``make eco1-place-trial``): ECO 1 spliced into a copy of the
       placed top of the frozen RTL and timed at SS with placement parasitics. It
       replaces the contents of the eight ``u_candidates`` instances and adds the
       flags, creating 275 cells and removing 64, under the specification's 300,
       and moves no A0 cell. The A0 loop has 126.8 ps over all its registers and
       128.4 ps row to row, short of 190 ps, because the flow's constraints lose the
       loop's 810 ps exception after the floorplan. B0 reads +63.9 ps, and one setup
       repair finds nothing to repair. With placement repaired to the 810 ps
       exception, A0 has +240.0 ps and B0 +101.1 ps. The flow now applies the
       exception again after the scan swap (``flow/sdc/hlu.loop.sdc``); the next
       placement of the top is its check.
   * - R2-2
     - To make room for K2, the slow path writes K1 into its bucket B and then writes
       K2 over K1's way in bucket A, with no clear. A lookup of K1 whose B half was
       read before the first write and whose A half is read after the second misses
       in both, although K1 was installed throughout.
     - medium
     - The T spacing applies to any update that removes the old copy, a clear or an
       overwrite.
     - ``model/hlu_arbitration.m`` move runs with an overwrite, T = 26.
       ``+test=update`` (moves that remove the old copy by clear and by overwrite,
       exactly T = 26 cycles after the write).
   * - R2-3
     - Under B0's priority rule, a lane that has lost once can lose to a flagged lane
       whose win moves the pointer past it, and then to the other flagged lanes. Its
       half is served eighth after its other half, where round-robin allows at most
       seven, so a slow path using A0's T clears the old copy too early.
     - medium
     - T is derived for both arbitrations, and the larger value is specified for both
       steppings.
     - ``model/hlu_arbitration.m`` run with A0 and with B0 arbitration, and its
       move runs with a clear and with an overwrite, T = 26.
   * - R2-4
     - PARITY_INJECT stays 1 in the ``pclk`` domain. After a core reset alone, or any
       later APB write, the copy carries it again, so the next installed flow is
       stored with bad parity and misses whenever it is looked up.
     - medium
     - An injection is armed only by a CTRL write that changes PARITY_INJECT from 0 to
       1, and copies carry a one-shot arm bit.
     - ``model/hlu_ports.m`` (an arm only from an undelivered 0 to 1 write) and the
       control fix that drops an arm when the core is seen in reset.
       ``+test=parity`` (no injection after a CTRL write that leaves the bit at 1, a
       seed copy or a core reset, and a new arm after a 0 to 1 write).
