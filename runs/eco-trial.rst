=========================================================
eco-trial: B0 trial synthesis and ECO 1 on the placed top
=========================================================

The specification asks for two trials before the RTL freeze: a synthesis of both B0 changes
against the A0 netlist, counting the cells each adds (DR-10), and ECO 1 applied to a copy of the
placed A0 top and timed at SS against the loop's reserve (R2-1). The B0 changes are kept as
patches in ``eco/b0/`` and never enter the A0 build. Both trials ran on the RTL of commit
1ad5cad, whose synthesis gives the same 63,905 cells as the placed top of run top-p3.

B0 RTL
======

ECO 1 adds ``hlu_replay_flags`` to the lookup core and ``hlu_bank_priority`` to each bank
arbiter. A lane's flag is updated in every cycle in which the lane requests a bank: the flag
takes "lost now and lost in the last pass", and a second bit takes "lost now". At a bank, the
pick runs on the flagged requesters when any is live and on all of them otherwise, the pointer
moves past the winner, and the merge still takes every requester on the winner's row. This is
the rule of ``model/hlu_arbitration.m`` with ``ARBITER_B0`` (``pick``, and the update of
``replayed`` and ``flagged`` in the clock-edge rule), checked by reading. ECO 2 detects the
all-ones table ID once for each lane in ``hlu_bank`` and ORs it into the table-ID term of
``hlu_tid_match``, so the final AND in ``hlu_way_match`` keeps its inputs.

Trial synthesis
===============

``make eco-trial`` synthesizes the level that each ECO changes with the flow's own
configuration (``flow/hlu/config.mk`` or ``flow/hlu_bank/config.mk``, the flow's cell lists,
WC corner), first from a copy of ``rtl/`` and then from the same copy with the patch applied,
and compares Yosys's statistics per module. It ran with ``ECO_RTL`` naming an export of the
commit's ``rtl/``. The A0 count of the top, 63,905 cells, equals the
flow's own synthesis of the placed top, and every module that the patches do not touch comes out
with the same count in both revisions::

    eco1 at hlu: A0 63905 cells, B0 63288 cells, difference -617
    eco2 at hlu_bank: A0 15320 cells, B0 15376 cells, difference 56

.. list-table:: Cells added by the B0 patches in the trial synthesis
   :header-rows: 1
   :widths: 12 30 12 14 14 18

   * - ECO
     - Module
     - Instances
     - A0 cells
     - B0 cells
     - Added
   * - 1
     - ``hlu_bank_priority`` (new)
     - 8
     - 0
     - 104
     - 104
   * - 1
     - ``hlu_replay_flags`` (new)
     - 1
     - 0
     - 74
     - 74
   * - 1
     - ``hlu_lookup_core``
     - 1
     - 1,140
     - 1,156
     - 16
   * - 1
     - ``hlu_bank_arbiter``
     - 8
     - 3,448
     - 2,637
     - −811
   * - 2
     - ``hlu_bank``
     - 1
     - 2,580
     - 2,604
     - 24
   * - 2
     - ``hlu_tid_match``
     - 32
     - 480
     - 512
     - 32
   * - 2
     - ``hlu_way_match``
     - 32
     - 480
     - 480
     - 0

ECO 2 adds 56 cells: three for each lane's wildcard and one in each of the 32 table-ID
terms. ECO 1 adds 194 cells of new logic: 13 in each priority select, 74 in the flags (16 of
them registers) and 16 buffers in the lookup core for the fan-out of the won and lost vectors.
The arbiters themselves are mapped again around the select's output and come out 101 cells
smaller each, so the top shrinks by 617 cells. That figure is a new mapping of unchanged logic
by the delay script, not a patch size. On a copy of the RTL whose grant register had been
restructured, the same patch mapped the arbiters 32 cells larger each.

ECO 1 on the placed top
=======================

``make eco1-place-trial`` works on a copy of ``build/hlu/results/asap7/hlu/base/3_place.odb``
from run top-p3, copied before the trial (written 04:46, MD5 cda9921f). It removes the
combinational cells of the eight A0 arbiters and builds those of the B0 netlist in their place,
keeping the 216 arbiter registers with their scan connections and giving them their new D
inputs. The priority selects and the flags are built from the B0 netlist, and the lost vectors
that the flags read are copied in from the B0 lookup core, because the A0 netlist merges them
into the D logic of ``lost_a_q`` and ``lost_b_q``. The ports of each arbiter are found through
the A0 netlist's cells on them. Each new cell is seeded at the mean of its placed neighbours and
legalised with ``detailed_placement`` while every A0 cell is locked. Timing is read at SS with
placement parasitics, ideal clocks and the functional constraints as sign-off reads them
(``scan_en`` and ``scan_mode`` held at 0), so the slack is against the whole period. One setup
repair round (``repair_timing_helper -setup``) follows, with unchanged cells locked again while
the resized ones are legalised.

``make eco1-place-control`` runs the same splice with the A0 arbiters of the trial synthesis in
place of B0. It measures what the method itself costs: fresh, unrepaired cells in the loop.

::

    splice: 2711 cells created (16 registers), 2864 A0 cells removed, 66 buffers and ties left
      without loads removed, 216 A0 registers kept, 2471 nets created
    created by module: arbiters 2421, priority 104, flags 74, lookup core 112
    placement: 2711 new cells legalised, at most 6.80 um from their seeds; 0 A0 cells moved
      whole loop  slack -50.6 ps, 17 cells from u_lookup_core/u_flags/flagged[6] to
        u_lookup_core/g_lane[6].u_queue/select_b[2]
    repair: 0 cells added, 0 removed, 6 A0 cells and 3 new cells resized, 1 A0 cells moved in all
      whole loop  slack 3.6 ps, 21 cells from u_lookup_core/g_lane[0].u_queue/pending_b to
        u_lookup_core/g_lane[1].u_queue/select_a[3]

Before repair the worst B0 path starts at a flag register, whose single INVx1 drives the 16
priority inputs of the eight banks with a 305 ps slew (165 ps). The priority select adds three
levels (AOI22, AND4, OA21) of about 41 ps each. The whole loop runs from the slot, pointer,
reservation and flag registers to every register that the pick and merge reach, as the
functional constraints name them.

.. list-table:: Arbitration loop at SS, placement parasitics (slack in ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - A0, placed
     - A0, spliced again
     - B0, spliced
     - B0, after one repair
   * - Row to row
     - +90.2
     - +60.7
     - +144.6
     - +144.6
   * - Pending to pending
     - +199.2
     - +200.3
     - +119.3
     - +122.7
   * - Whole loop
     - +55.2
     - +22.3
     - −50.6
     - +3.6
   * - Flag to loop
     -
     -
     - −50.6
     - +9.6
   * - Loop to flag
     -
     -
     - +0.6
     - +38.2
   * - Design WNS, TNS
     - +22.5, 0
     - +1.1, 0
     - −50.6, −2,358
     - +3.6, 0

ECO 1 costs 73 ps on the whole loop against the control and 52 ps against the placed A0 once
repaired, less than the 150 to 180 ps estimated from three levels of 51 ps. The A0 loop does not
keep the 190 ps of R2-1: it has 90.2 ps row to row and 55.2 ps over the whole loop. B0 closes at
placement with 3.6 ps to spare, which leaves nothing for routing.

As a database change the trial is far over the specification's 300 added cells: 2,711 cells
created and 2,930 removed. In the A0 netlist the pick and the merge are mapped together from the
request and live vectors, so no net carries the pick's input alone, and the priority select
cannot be put in front of the pick without the arbiter's logic around it. Only a kept boundary at
the pick's input in A0, as ``hlu_tid_match`` gives ECO 2, would confine ECO 1 to the 194 cells
of new logic and the copied lost vectors (112 cells in this trial).

Bench on B0
===========

The testbench of A0, as committed, was run as a smoke test on A0, on A0 with ECO 1 and on B0
(Verilator, seed 1, all twelve runs). The bench checks each lane's result in batch order, so
the order in which replays are served does not reach it. With ECO 1 alone all twelve runs pass.
With both ECOs, ``lookup``, ``backpressure`` and ``registers`` fail on five lanes in all, each
with table ID 0xFF, which hit where the reference model, which treats 0xFF as an ordinary table
ID, expects a miss. That is the behaviour ECO 2 adds::

    lane 6 key ffdbe66f9d33cca9a442a3ca1619: expected valid 1 hit 0 bucket 0 way 0 action 00000000,
      seen valid 1 hit 1 bucket 0 way 2 action 5b6e6dd2

.. list-table:: Workload run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - A0 with ECO 1
     - B0
   * - ``batch_cycles``
     - 2.330
     - 2.223
     - 2.223
   * - ``latency_cycles``
     - 9
     - 9
     - 9
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - 9 of 12

Not checked
===========

Scan stitching of the 16 new flag registers (they stay plain DFFHQN), the clock tree, hold at FF,
routing and extracted parasitics, the shift mode, equivalence of the spliced database with the B0
RTL, and signoff's [frozen] figures. ECO 2 was synthesized only: it was neither placed in the
partition nor timed against the compare path's 150 ps reserve.

Kept boundary at the pick's input
=================================

Each bank arbiter now reads the input of its round-robin pick from a kept module,
``hlu_bank_candidates``, which ANDs the bank's requests with its open flag. The arbiter keeps
its own copy of that AND for the merge and for the lost vectors, so the pick's input is a net
of its own in the netlist. The B0 patch was rebased onto this RTL. It replaces the module's
AND with the priority select and gives the module a flag input, which the arbiter passes
through from the lookup core. The replay flags and the lookup core's wiring are unchanged.
Both patches apply to the new RTL (``git apply --check``).

A0 behaves exactly as before. Yosys (``equiv_make``, ``equiv_simple`` and ``equiv_induct``)
proves the new arbiter equal to that of commit d4326f6 (101 matched signals, all proven), and
the bench passes. With ECO 1 applied, all twelve bench runs print the same lines with the
rebased patch as with the previous one on commit d4326f6.

``make eco-trial`` ran on commit d4326f6 with this change, with ``ECO_WORK`` set to
``build/freeze/eco_work``::

    eco1 at hlu: A0 57799 cells, B0 57993 cells, difference 194
    eco2 at hlu_bank: A0 15320 cells, B0 15376 cells, difference 56

.. list-table:: Cells of ECO 1 against the kept boundary
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Module
     - Instances
     - A0 cells
     - B0 cells
     - Added
   * - ``hlu_bank_candidates``
     - 8
     - 64
     - 168
     - 104
   * - ``hlu_replay_flags`` (new)
     - 1
     - 0
     - 74
     - 74
   * - ``hlu_lookup_core``
     - 1
     - 1,140
     - 1,156
     - 16
   * - ``hlu_bank_arbiter``
     - 8
     - 2,411
     - 2,411
     - 0

Every other module keeps its count. The arbiter's netlist is the same in A0 and B0 apart from
the new port, so ECO 1 now adds its 194 cells of new logic and nothing else. In the A0
netlist each of the eight ``u_candidates`` instances holds eight AND2x2 cells.

The boundary costs A0 323 cells at synthesis, or 254 in the size check's count: 64 in the
eight modules and about 32 in each arbiter, whose pick and merge no longer share one vector.
The flow's own synthesis (``make top-synth`` with ``TOP_WORK`` set to ``build/freeze/hlu``)
gives the same count per module as the trial's A0.

.. list-table:: Top synthesis before and after the boundary
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before (run top-p6)
     - With the boundary
   * - Cells, size check (buffers and ties aside, limit 60,000)
     - 53,939
     - 54,193
   * - Cells, Yosys
     - 57,476
     - 57,799
   * - Arbiter cells (eight instances)
     - 2,152
     - 2,411 and 64 in ``hlu_bank_candidates``
   * - Row to row, unplaced at SS (ps of slack)
     - 392.0
     - 360.2
   * - Pending to pending, unplaced at SS
     - 470.6
     - 442.7
   * - Whole loop, unplaced at SS
     - 378.9
     - 347.9

The loop figures are read with OpenSTA on each synthesized netlist at SS, with the functional
constraints as sign-off reads them and no wires, so the slack is against the whole period. The loop loses about 31 ps. On the pick path
the module's AND2 is now a level of its own, because the open flag can no longer be folded
into the pick's first gate. The row-to-row path does not pass through the module and keeps
its cell count, but the merge is mapped to slower cells::

    before: AO22x1 45.6, AO221x1 28.0, OR4x1 36.8, AND2x2 22.1     (132.5 ps in the arbiter)
    after:  AO32x1 55.0, AO221x1 34.9, AO221x1 30.2, OA21x2 40.2   (160.3 ps in the arbiter)

Placed, run top-p6 had 192.6 ps row to row on global-route parasitics. A loss of the same size
there would leave the A0 loop under its 190 ps reserve, unless the flow's repair of the loop to
810 ps recovers it. Part of ECO 1's cost is now in A0, since the B0 select replaces a level
that A0 already has.

.. list-table:: Verification of the A0 change
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - With the boundary
   * - Bench, twelve runs
     - pass
     - pass, ``batch_cycles`` 2.33, ``latency_cycles`` 9
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.68%, 99.56%
     - 99.68% (626 of 628), 99.57% (230 of 231)
   * - Reset X run (Icarus, elaborated)
     - pass
     - pass

The one survivor holds ``open`` at 1 inside ``hlu_bank_candidates``. The pointer then moves
past a winner while an update holds the bank. The merge and the grant register ignore the pick
in that cycle, so only the order of later service changes, and no run checks the order after a
reservation.

The placed trial was not repeated. ``make eco1-place-trial`` still replaces each arbiter's
logic whole, and it must be changed to replace only the cells of the ``u_candidates``
instances before it runs on the next placed or routed top. With ECO 1, the bench's
``conflict`` run fails on the replay count that A0's round-robin order gives (29 read, 26
expected), with the previous patch and the rebased one alike.

ECO 1 against the kept boundary on a placed top
===============================================

The frozen RTL (commit 53c3ec6) was synthesized, floorplanned and placed with the flow's
own settings and hooks in ``build/eco_freeze/hlu``, using the two flow commands of ``make
top-place`` with ``WORK_HOME`` set to that folder and ``NUM_CORES=4``. Passing ``TOP_ORFS``
on make's command line stops the flow's own recursive make (``No rule to make target
'*xp*_ASAP7*'``), because the quoted cell list is split again there. ``make eco-trial`` with
``ECO_WORK=build/eco_freeze/eco_work`` gave the counts of the previous section (57,799 and
57,993 cells). ``make eco1-a0-copy`` copied the placed database (MD5 96033fed) and its
netlist into ``eco_work/a0_top``.

``make eco1-place-trial`` now changes only what ECO 1 changes against the kept boundary. It
removes the cells of the eight ``u_candidates`` instances and builds the B0 module's 21
cells in each, on the nets that the A0 cells used for ``request``, ``open`` and
``candidate``. The flag input is reached through the B0 arbiter and lookup core, and
``hlu_replay_flags`` is built whole. The flags read the lost vectors, which have no net in
A0, since A0 merges them with the reset into the D logic of ``lost_a_q`` and ``lost_b_q``.
Each B0 cell of that cone is first matched against an A0 cell of the same function on the
same nets, with interchangeable pins taken in any order. That finds 64 inverters and 15
AO22, and 33 cells are built. A check then requires each of the 304 arbiter pins that read a
candidate in A0 to read a new cell, through buffers at most, so that a clone made by
placement repair cannot keep the A0 pick. Every A0 cell stays locked while the new ones are
legalised. Timing, the repair round and the control run are as described above.

.. list-table:: Cells of the splice
   :header-rows: 1
   :widths: 34 16 16 34

   * - Group
     - Created
     - Removed
     - Cells
   * - ``u_candidates``, eight instances
     - 168
     - 64
     - 32 AOI22, 8 AND4, 64 OA211 and 64 BUFx6f created, 64 AND2x2 removed
   * - ``hlu_replay_flags``
     - 74
     - 0
     - 16 registers
   * - Lookup core
     - 33
     - 0
     - 16 AO221x1, 16 BUFx2, 1 AO22x1 (79 A0 cells reused)
   * - Total
     - 275
     - 64
     - 211 added after removals, no A0 cell moved or resized

ECO 1 creates 275 cells, within the specification's 300. The lookup core takes 17 cells more
than the trial synthesis counts, because the A0 logic of ``lost_a_q`` and ``lost_b_q``
stays as placed beside the new lost vectors. The control run removes and rebuilds the same
64 AND2x2 cells, which placement repair had left unchanged.

::

    splice: 275 cells created (16 registers), 64 A0 cells removed, 0 buffers and ties left
      without loads removed, 79 A0 cells reused in the lookup core, 211 nets created
    placement: 275 new cells legalised, at most 2.31 um from their seeds; 0 A0 cells moved
    repair: 0 cells added, 0 removed, 0 A0 cells and 0 new cells resized, 0 A0 cells moved in all

.. list-table:: Arbitration loop at SS, placement parasitics, run eco-trial on the frozen RTL (slack in ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - A0, placed
     - A0, spliced again
     - B0, spliced
     - B0, after one repair
   * - Row to row
     - +128.4
     - +128.4
     - +122.8
     - +122.8
   * - Pending to pending
     - +264.6
     - +265.9
     - +157.7
     - +157.7
   * - Whole loop
     - +126.8
     - +126.8
     - +63.9
     - +63.9
   * - Flag to loop
     -
     -
     - +84.1
     - +84.1
   * - Loop to flag
     -
     -
     - +97.7
     - +97.7
   * - Design WNS, TNS
     - +53.1, 0
     - +53.2, 0
     - +53.2, 0
     - +53.2, 0

The A0 loop misses the 190 ps of R2-1 at placement. It keeps 126.8 ps over all its
registers and 128.4 ps row to row, on a path from a row register through the row compare,
the merge and the lane queue to ``core_idle``. The control shows that the method costs
nothing, so the whole change is ECO 1's: 62.9 ps over the whole loop and 106.9 ps pending to
pending. On the pick path the candidates module grows from one AND2x2 to four cells, which
take 147.9 ps against 40.3 ps::

    A0   5   4.0   33.3   40.3  267.4 ^ .../g_bank[6].u_arbiter/u_candidates/_3_/Y (AND2x2_ASAP7_75t_SL)
    B0   1   1.0   71.1   22.6  246.1 ^ .../g_bank[6].u_arbiter/u_candidates/_16_/Y (AOI22x1_ASAP7_75t_SL)
         8   5.9   43.1   50.3  296.4 ^ .../g_bank[6].u_arbiter/u_candidates/_17_/Y (AND4x2_ASAP7_75t_SL)
         1   7.4   54.7   45.5  341.8 ^ .../g_bank[6].u_arbiter/u_candidates/_28_/Y (OA211x2_ASAP7_75t_SL)
         7   5.8   17.1   29.6  371.4 ^ .../g_bank[6].u_arbiter/u_candidates/_29_/Y (BUFx6f_ASAP7_75t_SL)

Each flag register still drives the 16 inputs of the eight banks through one INVx1 (17.8 fF,
269 ps slew, 142 ps). B0 closes with 63.9 ps at placement. The repair round finds no path
below zero against the whole period, so it changes nothing.

The placed A0 loop is short because placement repair never saw the loop's 810 ps
constraint. The floorplan hook that swaps each flop for its scan twin destroys and creates
every register, so the exception read from the synthesis constraints loses its objects. The
constraints that the flow writes after the floorplan keep ``set_max_delay -from 810.0000``,
and every later stage up to the clock tree reads them with::

    [WARNING STA-0101] object '810.0000' not found.
    [WARNING STA-0471] no valid objects specified for -from.

The clock-tree hook sources the constraint file again, so the constraints written after the
tree hold the exception once more. The fix belongs in the flow, by reading the constraints again after the swap. The
constraints and the flow scripts were not changed here. To show what the constraint is worth,
one setup repair was run on a copy of the placed database with the flow's constraints read
afresh and the placement hook's 50 ps margin. The flow then read −63.2 ps against 810 ps, and
+50.0 ps after 329 cells were resized and one buffer was inserted. The splice was repeated on
that database.

.. list-table:: The same splice after placement repair with the loop at 810 ps (slack in ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - A0, repaired
     - A0, spliced again
     - B0, spliced
   * - Row to row
     - +240.6
     - +240.6
     - +232.0
   * - Pending to pending
     - +318.4
     - +318.8
     - +197.3
   * - Whole loop
     - +240.0
     - +240.3
     - +101.1
   * - Flag to loop
     -
     -
     - +101.1
   * - Loop to flag
     -
     -
     - +103.1
   * - Design WNS, TNS
     - +53.2, 0
     - +53.2, 0
     - +53.2, 0

With the constraint in force, A0 keeps 240.0 ps and B0 101.1 ps, and ECO 1 costs 138.9 ps,
where the flag's INVx1 now starts the worst path. The run folders are
``build/eco_freeze/eco_work/place`` and ``place_control``, and those of the repaired copy
``build/eco_freeze/probe/place`` and ``place_control``.

Not checked: scan stitching of the 16 flag registers, the clock tree, hold, routing and
extraction, the shift mode, and equivalence of the spliced database with the B0 RTL.
