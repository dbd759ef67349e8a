========================
Dinant-HLU specification
========================

Dinant-HLU is the flow lookup unit of one packet-processing engine. It holds the
engine's table of active flows as a four-way hash table with 1,024 entries in each
bank. It looks up batches of eight keys and returns each lane's hit, way and action
word in batch order. A lane that finds its key in neither of its two buckets reports
a miss, and the engine passes the packet to its slow path. The slow path installs and
removes entries through the update port and chooses where each entry is placed.

The unit is built in ASAP7 for a core clock of 1.0 GHz, as two levels. The bank
partition ``hlu_bank`` is hardened once and placed ``NUM_BANKS`` times under the top
``hlu``. ``NUM_BANKS`` is 8, because the unit's 40 SRAM macros require eight partitions
of five. The RTL also accepts 6, and the count must be even so that both halves of the
table hold the same number of banks. Behaviour at the ports and
registers, including the outcome wherever requests meet on one resource, is specified
in *Dinant-HLU ports and registers*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Copies
     - Contents
   * - ``hlu_lane_front``
     - 8
     - Request registers of one lane and both hashes. Placed under its lane's pins.
   * - ``hlu_lookup_core``
     - 1
     - Lane queues and credits, slots, per-bank round-robin arbiters, merge and replay,
       update buffer and bank reservation, sweep after reset, parity injection flag,
       key broadcast and write bus. Placed at the centre of the band.
   * - ``hlu_pair_feed``
     - ``NUM_BANKS``/2
     - Registers that repeat, for one pair of partitions, the grants (operation,
       row, lane mask), the eight lane keys, the write bus and PARITY_EN. Placed
       beside its pair, about 50 um from the partition pins.
   * - ``hlu_result_path``
     - 1
     - Response registers, lane assembly, result FIFOs, batch information FIFO,
       gather, skid buffer, count of batches in flight, and the hit, miss and parity
       events. The skid buffer is placed under the result pins and the rest beside
       the lookup core.
   * - ``hlu_control``
     - 1
     - APB registers, configuration copy, counters and their snapshots, status
       synchronisers, reset synchronisers and the reset tree. Placed at the west end.
   * - ``hlu_bank``
     - ``NUM_BANKS``
     - Key and write registers, four key macros and one value macro, 32
       lane-and-way compare units, parity check, way select, value read-modify-write,
       clear, sweep and response registers.

SRAMs, clock gates and synchronisers are instantiated only through their wrappers:
``hlu_sram`` (``fakeram_256x128``), ``hlu_icg``, ``hlu_sync`` and ``hlu_rst_sync``.
Inside the partition, each lane-and-way match is a kept module ``hlu_way_match``
that joins ``hlu_tuple_match`` (104-bit equality) and ``hlu_tid_match`` (8-bit
table-ID equality) with a final AND. In the lookup core, each bank arbiter takes the
requesters that its round-robin pick chooses among from a kept module
``hlu_bank_candidates``. The reasons for both are given under `B0 changes and A0
reserves`_.

Pipeline
========

E0 is the rising edge of ``clk`` at which the request transfer takes place. The
lookup path has no stall in its conflict-free case, and all lanes pass the same
stages.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Unit
     - Registered at the edge
   * - E0
     - lane front end
     - Key, lane-valid bit and accept flag. These registers load at each edge, so
       that no enable fans out from ``req_valid``.
   * - E1
     - lane front end
     - Row and bank of both hashes, key, lane-valid bit and valid flag.
   * - E2
     - lookup core
     - The lookup is written into the lane's queue. The queue's head is the lane's
       slot.
   * - E3
     - lookup core
     - Arbitration registers with one grant per bank (operation, row, lane mask),
       and the key broadcast and write bus registers, at the centre of the band.
   * - E4
     - pair feed
     - The grants of the pair's two partitions, the eight lane keys, the write bus
       and PARITY_EN, in the registers beside each pair.
   * - E5
     - partition
     - The SRAMs capture the row straight from the partition pins, and the key
       registers capture the eight lane keys.
   * - E6
     - partition
     - Hit and way of each lane, the value row and the count of bad ways.
   * - E7
     - result path
     - Response registers of all banks at the top: each bank's value row, and for
       each lane that the bank served a select bit for the way that hit, with the
       grant information aligned to them.
   * - E8
     - result path
     - Lane result (each bucket's action word picked by its one-hot selects, bucket A
       before B, then the two halves combined), pushed into the lane's result FIFO.
   * - E9
     - result path
     - Gather pops one entry from each lane's FIFO into the skid buffer, and
       ``res_valid`` is high from this edge.

A conflict-free batch is presented 9 cycles after E0, against the specification's
limit of 11, and two spare cycles remain. Every partition input passes the E4 stage,
and the result path delays its copy of the grant information by one more register so
that it still meets the responses at E7. PARITY_EN passes one more register between
the control unit at the west end and the pair feeds, so a bucket read may be checked
under either value for a cycle around a change, as *Dinant-HLU ports and registers*
allows.

The response registers decode each served lane's hit and way into one select bit for
each way as they load, so that the E7 to E8 path starts from the word selects. Within
a bucket a lane is served by one bank and a bank reports one way, so the selects of a
bucket are one-hot and its action word is an OR of the selected words. That path then
has about six gate levels, and it can carry the response across the band to a lane's
FIFO within its cycle.

The E4 stage was added after the first top placement (run top-p1). There the write
bus reached bank 0 only 2.9 ns after its E3 register, because every broadcast net
crossed the die through one chain of about 25 repeaters. The broadcast now has a whole
cycle to reach the pair feed registers, and every partition input leaves a register
about 50 um from its pin. A further stage would likewise be added to all lanes, so
that the lanes stay aligned.

The routes do not follow that distance. Each pair feed output drives the same pin of both
partitions of its pair, 105 um apart, and the feed outputs of one pair run side by side
along the partitions' north edges, where the horizontal tracks near the edge do not hold
them all. On the routed top of run top-e2 such nets ran 300 to 330 um, climbing about 50 um
into the band and back, with 52 to 98 fF. Their INVx3 and INVx4 drivers broke the cells'
slew limit, and the partitions' first cells, hold buffers that the partition's own flow
put behind its input pins, saw up to 1,435 ps at SS, where the partition was closed with a
``BUFx4`` driving its inputs. The partition views carry no slew limit, so neither the top's
flow nor its sign-off sees those pins; flat timing across the levels does, and on top-s4's
layout it read estimated setup misses of up to 279 ps into partitions 3 to 5 (see *Runs*,
top-s4, and `Sizes and margins`_).
The second ECO stage gives each such driver a larger cell of its family. On its layout (see
*Runs*, top-s5) setup inside the partitions passes flat at SS, but 1,212 partition pins
still read over 320 ps there (worst 666 ps), and 1,187 on the layout after the fourth ECO stage
(see *Runs*, top-s8; worst 660 ps). A feed register placed beside each partition, or a
partition closed against the slew that the top delivers, would remove the cause.

The partition's views now carry the kit's limit of 320 ps, at which the cells' tables end,
on every input pin (``make bank-view-limits``), so that the top's repair and its sign-off see
those pins. Read with the limit on top-e5's final database and parasitics at SS, 1,184 of the
8,536 partition input pins are over it, up to 659 ps (see *Runs*, top-c4). On the rebuild of
make-signoff-2 the placement's repair found 7,313 slew violations and inserted 13,254 buffers
in 7,174 nets. The placed top then has 72,624 standard cells (taps left out) with 18,360
buffers and 13,496 um2 of cell area, against 68,539 cells, 14,275 buffers and 12,900 um2 in
the placement of top-r2 that top-e5 descends from, which was placed against views without the
limit (see *Runs*, make-signoff-2).

The detours themselves came from the way the ECO stages routed. Each routed every net that it
touched in one global route; the second stage's 6,619 touched nets, most of them in that strip,
competed for its tracks and were pushed up into the band, while the nets it left alone kept their
routes. Routed again on their own among the others' wires, the 66 nets that top-e3 left over
their slew limit took guides close to their half-perimeters (see *Runs*, top-e4). The third ECO
stage therefore changes as few nets as its rules call for and gives new guides to those alone,
by a global route with critical, resistance-aware layer assignment; the detailed route of the
whole die then follows the guides. On its layout (see *Runs*, top-e4 and top-s6) setup and hold
are met at every corner and three pins remain over their slew limit: a hold buffer (HB4xp67, which
has no larger cell) driving 86 um, and a 213 um net whose loads lie on both sides of its driver.
The fourth ECO stage runs the third's script on that layout with one more rule, a buffer beside
a slow driver that has no larger cell. It added two buffers and gave new guides to four nets; on its layout
(see *Runs*, top-e5 and top-s8) no pin is over its slew limit, setup and hold are met at every
corner in both modes (+5.5 ps at SS and +0.5 ps at FF, both estimates, see `Sizes and
margins`_), and the top's full sign-off passed against
the partition views of that time, which carried no limit on their input pins; against views
with the kit's limit on them the same layout has 1,184 partition pins over it at SS (see *Runs*,
top-s9).

Hashing
=======

A key has 112 bits. Bits 111:104 are the table ID and bits 103:0 are the IPv4
5-tuple, whose fields the unit does not interpret. Each lane computes two 16-bit
hashes over the 104 tuple bits only.

.. math::

   h_A = M_A \cdot t \oplus \mathrm{SEED\_A} \qquad h_B = M_B \cdot t \oplus \mathrm{SEED\_B}

Bit *r* of :math:`M \cdot t` is the XOR of the tuple bits selected by row *r* of the
matrix, where bit *j* of the row selects tuple bit *j*. The matrices are the constants
``HASH_MA`` and ``HASH_MB`` (16 rows of 104 bits) of the package ``hlu_hash_pkg``, which
``scripts/gen_hash.tcl`` writes and which is committed with it. The generator uses a
fixed-seed pseudo-random sequence, so a rerun reproduces the file. It keeps only rows
with 44 to 60 of their 104 bits set, and it fails unless all 32 rows of both matrices
are linearly independent over GF(2).

``SEED_A`` and ``SEED_B`` are the seeds of the two hash tables, one 16-bit seed for each.
The table ID stays out of the hash so that B0's wildcard match finds an entry of any
table in the same two buckets. As a consequence, all copies of one tuple under
different table IDs share one pair of buckets, which limits the number of tables that
can hold one tuple at once.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Field
     - 8 banks
     - 6 banks
   * - row in the bank
     - ``h[7:0]``
     - ``h[7:0]``
   * - bank within the half
     - ``h[9:8]``
     - ``h[15:8] mod 3``
   * - bank of bucket A
     - ``hA[9:8]`` (banks 0 to 3)
     - ``hA[15:8] mod 3`` (banks 0 to 2)
   * - bank of bucket B
     - ``4 + hB[9:8]`` (banks 4 to 7)
     - ``3 + (hB[15:8] mod 3)`` (banks 3 to 5)

At 6 banks the first bank of each half receives 86 of the 256 values of ``h[15:8]``
and the other two receive 85 each. The function is ``half_bank`` in ``hlu_pkg``.

Entry format
============

Way *w* of a bucket lives in key macro *w*, at the bucket's row. A key macro row has
128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 111:0
     - Key (table ID and tuple)
   * - 112
     - Valid
   * - 126:113
     - Even parity of key byte *j* at bit 113 + *j*. The bit is the XOR of the byte's
       eight bits.
   * - 127
     - Complement of the valid bit

The two valid bits form the valid pair, so that a flipped valid bit is detected as
well as a flipped key bit. A cleared row is zero except for bit 127, which is 1, and
it has good parity. The value macro row holds the action word of way *w* at bits
``32*w +: 32``.

Lane *i* matches way *w* when the stored key equals the lane's key and the valid bit
is 1. With PARITY_EN set, the way must also have good parity, which means that all
14 byte parities are good and bit 127 is the complement of bit 112. A way with bad
parity therefore never hits while PARITY_EN is set. The parity check works on the
stored row alone, so it is computed once per way beside the 32 key compares and not
after them.

A lane hits when a way of bucket A or B matches, and the choice among matching ways
is given in the lane result table of *Dinant-HLU ports and registers*. An injected
write stores bit 113 (the parity of key byte 0) inverted, so that the parity check can
be tested through the ports.

Lane queues and credits
=======================

The lane front end cannot stall, because E0 and E1 have no enable from the queue. Each
lane therefore has a queue of three entries with a head pointer, so that entries
never move, and three credits. A credit is taken from each lane at the request
transfer, placeholders included, and it is returned at the edge where that lane's
slot frees. The request port is ready only while each lane holds a credit. A lane's
lookups in E0, E1 and its queue cannot then exceed three, and the queue cannot
overflow. With two entries the workload is estimated at about 3.25 cycles a batch,
which is over the specification's 3.

The slot holds one lookup: key, row and bank of each half, the lane-valid bit and a
pending flag for each half. A lookup whose lane-valid bit is 0 is a placeholder. It
has no pending half, frees at the first edge after it becomes the slot, and keeps its
place in the lane's order with the same timing as a conflict-free lookup.

Arbitration, merge and replay
=============================

In each cycle and for each bank that no update reserves, the requesters are the
slots with a pending half in that bank. Bucket A halves request banks
``0 .. NUM_BANKS/2-1`` and bucket B halves the others, so the two halves of one lookup
do not meet at one bank. The bank's round-robin pointer picks the first requester at or
after the pointer, wrapping, and then moves to the lane after the winner. A core
reset sets every pointer to lane 0. Each requester whose row equals the winner's row is
merged, and the bank's grant is the lookup of that row for all merged lanes. The other
requesters stay pending, and each of them is one replay event. A bank that an update
reserves has no requesters and grants no lookup, so its pointer stays where it was and
its waiting lanes count no replay. A slot whose two halves have both been granted, at
this edge or earlier, frees at this edge, and the next queue entry becomes the slot in the
following cycle. The key broadcast carries, for each lane, the key of the lane's slot
in the cycle of the grant.

Lanes of later batches enter their slots while earlier lanes still replay, so fresh
and replayed requests meet at a bank. Each lane keeps its own order, and the result
path returns lanes in batch order whatever the order of service. Round-robin has no
notion of age, so a lane that finished early can take a bank ahead of an older
straggler. A0 keeps plain round-robin, and the workload run measures the effect.

Arbitration, merge and replay marking close in one cycle. The loop runs from the slot
and pointer registers through the pick and the merge back into the pending flags and
the head pointer. The pairwise row equality of the slots depends only on registers, so
it is computed beside the pick and adds no level to the loop.

.. list-table:: Arbitration loop, planned gate levels
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Levels
   * - Slot fields selected from the queue by the head pointer
     - 2
   * - Requester of the bank (bank of the half equals the bank, half pending)
     - 2
   * - Round-robin pick (mask at the pointer, first of eight, choice of masked or
       full vector)
     - 4
   * - Merge (OR over slots of the winner and the precomputed row equality)
     - 2
   * - Half served and slot free
     - 2
   * - Next head pointer and pending flags
     - 1
   * - Total
     - 13

A level costs about 51 ps at SS (0.63 V, 100 C) with 5% OCV. The loop is budgeted as
below, and SLVT cells may be used on it within the specification's 25% share.

.. list-table:: Arbitration loop budget at SS
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - A0 (ps)
     - B0 (ps)
   * - Flop clock to output and setup
     - 100
     - 100
   * - Clock uncertainty
     - 30
     - 30
   * - Logic, 13 levels in A0 and about 16 in B0
     - 660
     - 810 to 840
   * - Path
     - 790
     - 940 to 970
   * - Slack in the 1,000 ps period
     - 210
     - 30 to 60

B0's priority flag adds about three levels to the loop, which cost 150 to 180 ps. The
A0 loop must therefore keep at least 190 ps of slack at SS. A fourteenth level in A0
would leave about 160 ps, so the loop cannot grow beyond 13 levels. The loop measured
after synthesis is entered in `Sizes and margins`_.

The two halves of one lookup are granted independently. T is the largest number of
cycles between the grants of the two halves of one lookup, and the macro reads follow
the grants one edge later, so the reads are T cycles apart at most. Under A0's
round-robin at most seven other lanes win a bank ahead of a waiting half. B0's
priority rule can let one more win, because a half that has lost only once can lose
to a flagged lane whose win moves the pointer past it. Update reservations stretch the
gap between two lookup grants at a bank to as much as three cycles. T is taken from
the arbitration model (``model/hlu_arbitration.m``), which is run with both
arbitrations, and the larger of the two values applies to both steppings. The model
gives exact values at 4 lanes, and the values for N = 8 lanes follow from the bound
derived in *Lookup core models*, section Results.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Quantity
     - 4 lanes
     - 8 lanes
     - Source
   * - T under A0 arbitration
     - 11
     - 23
     - 3N − 1, model result at 4 lanes
   * - T under B0 arbitration
     - 14
     - 26
     - 3N + 2, model result at 4 lanes
   * - T, for both steppings
     -
     - 26
     - larger of the two values above

A lookup stays its lane's slot for at most 3N = 24 cycles under A0.

Updates
=======

An update is captured at its transfer edge U0 into a one-entry buffer, and its bank
is reserved from the next cycle. A write is granted as a value read at U1 and as a
write at U2. The macros have no write mask, so the partition reads the value row at
the first operation and writes it back at the second with the action word of the
addressed way replaced, while key macro ``upd_way`` receives the new key row. A clear
is granted at U1 and writes the cleared row into one key macro. Lookups are not
granted on the bank in those cycles. The next update's first operation follows the
last operation of the previous one by at least two cycles, so the bank serves lookups
for at least one cycle between updates and neither port can starve the other. The
write bus holds the buffer's contents for the whole update. An accepted update
always completes, whatever UPDATE_EN or an APB reset does meanwhile.

The SRAM captures an operation two edges after its grant, one through the pair feed
registers and one into the macro, so a write's new rows are in the macros from U4 and
a clear's from U3. A batch transferred at U0 + 1 or later has its first grant at
U0 + 4 at the earliest. Its reads pass the same pair feed stage as the update's
operations and follow the update's last write. This gives the visibility delay V = 1
stated in *Dinant-HLU ports and registers*, unchanged by the E4 stage. The pipeline
model (``model/hlu_coalescer.m``) confirms V = 1, and it also passes at V = 0.

Moving an entry between its buckets needs the spacing T. Let the write of the new
copy be transferred at U and the update that removes the old copy at U'. A lookup
misses both copies only if the half that reads the new place is granted at U + 1 or
earlier and the other half is granted at U' + 2 or later (U' + 3 for an overwrite).
The grants are then at least U' − U + 1 cycles apart. A spacing of U' − U ≥ T rules
the miss out, and a clear at U' − U = T − 1 can still cause it. The same spacing
applies to a removal by a clear and by an overwrite, so any update that removes the old
copy of a moved entry must be transferred at least T cycles after the write of the new
copy.

After a core reset the lookup core clears all key rows of all banks. For rows 0 to
255, one row a cycle, all banks receive the sweep operation, which writes the
cleared row into all four key macros at once. The sweep takes 256 cycles, and the
request and update ports stay not ready until it and the configuration copy are done.
The sweep is needed because the SRAMs hold random data at power-up, and gate-level
simulation starts from random and from all-ones contents. The value macros are not
swept, because a value word is read only through a valid way, and a write fills the
value word of its way.

Gather and result port
======================

The result path keeps each lane's first-served half until the other half's response
arrives, and pushes the combined lane result into the lane's result FIFO when the last
half is done. Each lane has a result FIFO of 8 entries, one for each batch that can
be in flight. A batch's tag and lane-valid bits enter a batch information FIFO at E0.
The gather stage pops one entry from each lane's FIFO at one edge, when all of them
hold an entry, and loads the batch into a two-entry skid buffer under the result pins.
``res_ready`` feeds registers only, and the port can pass one batch a cycle. A batch is
in flight from its request transfer to its result transfer, and no more than 8 are in
flight at once.

Registers and clock crossings
=============================

The registers live in the ``pclk`` domain and the counters in the core domain. Their
fields and behaviour are given in *Dinant-HLU ports and registers*.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Offset
     - Register
     - Access
   * - 0x00
     - CTRL
     - read and write
   * - 0x04
     - STATUS
     - read only
   * - 0x08
     - SEED_A
     - read and write
   * - 0x0C
     - SEED_B
     - read and write
   * - 0x10
     - HIT_COUNT
     - read only, cleared on read
   * - 0x14
     - MISS_COUNT
     - read only, cleared on read
   * - 0x18
     - REPLAY_COUNT
     - read only, cleared on read
   * - 0x1C
     - PARITY_COUNT
     - read only, cleared on read

Two four-phase handshakes and the status bits cross between the clocks. Each request
and acknowledge wire crosses through a two-flop synchroniser (``hlu_sync``), and the
data they qualify is held stable in its source domain for the whole handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing
     - Operation
   * - Configuration copy
     - The ``pclk`` side loads a holding register with the CTRL enables, both seeds and
       an injection arm bit only while request and acknowledge are both low, and
       raises the request. The core captures the holding register when its
       synchronised request is high, and raises the acknowledge. The ``pclk`` side then
       drops the request and clears the arm bit, and the core drops the acknowledge. A
       copy starts after each APB write to CTRL, SEED_A or SEED_B, after an APB reset,
       and whenever the core asks for one. The core asks with a level that its reset
       sets and a capture clears, synchronised into ``pclk``.
   * - Counter read
     - The ``pclk`` side holds the counter select and raises the request. The core
       takes a snapshot of the selected counter and clears it in the same cycle, so
       that the counter keeps only that cycle's increment. It holds the snapshot and
       raises the acknowledge. PREADY stays low until the acknowledge has crossed.
   * - Status bits
     - Each STATUS bit crosses alone through ``hlu_sync``.

After a core reset the core ignores a request that is already high until it has seen
the request low once. The ``pclk`` side sees the core in reset through the core's own
out-of-reset flag, passed through ``hlu_sync``, and not through a synchroniser of raw
``rst_n``. This one view drives STATUS[0], the abandoning of a handshake in progress
and the PSLVERR of a counter read. The flag falls about 4 ``pclk`` periods after
``rst_n`` falls (the core's synchroniser and reset tree, then the ``pclk``
synchroniser).

A signal that crosses into a domain is acted on within three cycles of that domain,
two for the synchroniser and one for the register that reacts. A crossing into
``clk`` thus takes up to 0.3 ``pclk`` periods and one into ``pclk`` up to 3. The ``pclk``
side raises the request one cycle after each load of the holding register, and its next
load comes one cycle after the falling acknowledge has returned it to idle. In the worst
case a write ends at the edge at which a copy loads the holding register with the old
values. That copy raises its request (1 period), its request and acknowledge rise and
fall (0.3 + 3 + 0.3 + 3), the new copy loads and raises its request (1 + 1), and the
request crosses (0.3), which makes 9.9 ``pclk`` periods. A value written to CTRL, SEED_A
or SEED_B therefore reaches the core within 10 ``pclk`` periods after the end of the
write. STATUS[2] (CONFIG_COPIED) rises only when the new copy's acknowledge has risen
and fallen again on the ``pclk`` side, which adds 3 + 0.3 + 3 periods to make 16.2, so
software that polls it must allow about 17 ``pclk`` periods. The testbench allows 30
and saw at most 18, counted between STATUS reads 3 periods apart.

The core opens the request port through the registered enable ``lookup_open``, which
is 1 while the copied LOOKUP_EN is 1, no seed change is pending, the sweep is done and
a configuration copy has been taken since the core's reset. A seed change is pending
while the copied seeds differ from the hash seeds. The copied seeds move into the hash
seed registers in any cycle in which ``lookup_open`` is 0 and no batch is in flight,
so that no batch is hashed with a mix of seeds. A pending seed change therefore closes
the request port by itself, and the port opens again once the pipeline has drained and
the seeds have moved, with no write of LOOKUP_EN by software. The first copy after a
core reset moves its seeds at once, because ``lookup_open`` resets to 0.

An earlier rule moved the seeds only while the copied LOOKUP_EN was 0. The port model
found that writes of LOOKUP_EN = 0, a seed and LOOKUP_EN = 1 could merge into one copy,
after which the seeds never moved and the port stayed shut.

An APB write to CTRL that changes PARITY_INJECT from 0 to 1 arms one injection, but
only while the ``pclk`` side sees the core out of reset. The arm waits in the ``pclk``
domain until the next copy loads it into the holding register, and two arming writes
before that copy arm once. An arm that is pending or held there is dropped when the
core is seen in reset, and by an APB reset. The core turns a delivered arm into a
pending flag. The next write operation, not a clear, carries the injection and clears
the flag, and a core reset clears it as well. Nothing else sets the arm, so later
copies cannot arm an injection again.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted and released
without regard to either clock. ASAP7 scan flops have no asynchronous reset, so each
flop has a synchronous reset or none. Each reset is synchronised by ``hlu_rst_sync``
(two flops without reset) in each domain that needs it. ``rst_n`` is synchronised into
``clk`` only, and the ``pclk`` side learns of the core reset from the core's
out-of-reset flag, as given under `Registers and clock crossings`_. ``presetn`` is
synchronised into ``pclk``. In the core, the synchronised reset reaches the logic
through a two-stage register tree to the control unit, the port gate and the
partitions' ``rst_n`` pins. The other units take it from one more register, repeated
beside each of them (lookup core, result path and each lane front end), so that no
single net carries the reset along the band, and they leave reset one cycle after the
control unit. Registers whose sources are reset, such as the grant and response
pipelines, the pair feeds and the result registers, take no reset of their own,
because they are flushed within a few cycles of the reset, which lasts far longer.
While ``scan_mode`` is 1 the synchronised resets are held inactive. The outcome of each
reset at the ports is given in *Dinant-HLU ports and registers*.

A port-open flag at the top falls at the same edge as the internal core reset rises.
It gates ``req_ready``, ``upd_ready``, ``res_valid`` and the result data, so no port
accepts or presents a transfer in any cycle of the internal reset, including the
first.

The minimum length of each reset must cover the synchronisers, the reset tree and the
four-phase handshakes that the reset must leave at rest, with request and
acknowledge both low, so that the first access after the reset starts from idle. A
signal crossing into ``pclk`` is acted on within 3 ``pclk`` periods, and one crossing into
``clk`` within 3 ``clk`` cycles, or 0.3 ``pclk`` periods. The worst case is a handshake
caught with its acknowledge high.

.. list-table:: Minimum length of ``presetn``
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``pclk`` periods
   * - ``presetn`` passes the ``pclk`` reset synchroniser, and the reset drops the request
     - 3
   * - The request low crosses into the core, which drops the acknowledge
     - 0.3
   * - The acknowledge low crosses back into ``pclk``
     - 3
   * - Handshake at rest
     - 6.3

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``pclk`` periods
   * - The internal reset rises within 5 ``clk`` cycles (two synchroniser stages, two
       tree stages and the sampling edge), and the core drops its acknowledges
     - 0.5
   * - The out-of-reset flag falls at the next ``clk`` edge
     - 0.1
   * - The flag passes the ``pclk`` synchroniser in 3 ``pclk`` edges, and the ``pclk``
       side drops its requests
     - 3
   * - The request low crosses back into the core, still in reset
     - 0.3
   * - Handshake at rest
     - 3.9

Rounded up to whole periods with one period of margin, ``presetn`` needs 8 ``pclk``
periods. ``rst_n`` is given the same minimum, so that one figure covers each reset
alone and both together, whose steps run side by side. The minimum length of each
reset is therefore 8 ``pclk`` periods (80 ns), alone or together, provided ``clk``
runs at 1.0 GHz during the reset. A return from ``shift`` to ``func`` needs both
resets at that length.

Scan and clock gating
=====================

Scan flops (SDFH) are swapped in after synthesis, and chains are stitched by location
within one clock domain each. A chain holds at most 1,300 flops, and ``SCAN_CHAINS`` in
``hlu_pkg`` gives the port count, 23. The count follows from the flops of the first
placements.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Scan flops
     - Flops
     - Chains
   * - Top, ``clk`` domain
     - 16,770
     - 14
   * - Each partition
     - 1,209
     - 1, through its own scan pins
   * - Top, ``pclk`` domain
     - 139
     - 1

Thirteen chains would hold the band's flops at 1,290 each, only 10 under the limit,
while the top's flop count still moves with its wire stages and the B0 changes. The
band therefore takes 14 chains of about 1,200 flops, the length of a partition's
chain, which leaves room for about 1,400 more flops.

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - Chains
     - Clock
     - Contents
     - Length
   * - 0 to 13
     - ``clk``
     - The band, one horizontal strip each, south to north
     - 1,197 or 1,198 flops
   * - 14 to 21
     - ``clk``
     - One partition each, through the partition's ``scan_in`` and ``scan_out``
     - 1,209 flops
   * - 22
     - ``pclk``
     - APB registers and the ``pclk`` side of the crossings
     - 139 flops

The band's flops are shared out evenly by count over its chains. Each band chain runs
east along the lower half of its strip and back west along the upper half, so that
it starts and ends near the scan pins on the west edge. A partition's chain is a
fixed segment that the top's stitching leaves whole, and the RTL joins its scan pins
to the top's ports. At 6 banks the two ports that no partition takes go to the band.

Each synchroniser is stitched as a fixed segment, its first stage followed at once by
its second, and never ends a chain, so that no chain joins a first stage to an
unrelated flop. The partition holds no synchroniser, since its reset arrives already
synchronised from the top's reset tree. Scan ports sit on the west edge. The flow's
constraints leave ``scan_en`` free so that shift paths get hold repair, and the
sign-off modes hold it by case analysis.

The scan check, run on the partition in CI and on the top by
``make top-floorplan-check``, traces every chain from ``scan_in[k]`` to ``scan_out[k]``
through repeaters and partition chains. It fails a chain that is longer than 1,300 flops,
changes clock domain, splits a synchroniser or ends on its first stage, and it fails
a scan flop on no chain. The shift simulation (``make scan-flush-bank``,
``make scan-flush-top``) holds ``scan_en`` and ``scan_mode`` at 1 and shifts 3,232
random bits into every chain. It fails a chain whose output is not that sequence,
true or inverted, delayed by some length of up to 1,600 flops, which it reports as the
chain's length.

Clock gates are ``hlu_icg`` wrappers around ``ICGx1_ASAP7_75t_L``. The wrapper's enable is
the functional enable ORed with its domain's synchronised reset, and its SE pin is
driven by ``scan_en``. Registers behind a gate thus see their synchronous reset even
when the functional enable stays low through the reset, as a FIFO pointer enabled by
push does. Clock gates serve wide registers that load rarely, such as the partition's
key and write registers.

Floorplan
=========

The die is a rectangle of 2.32:1 with the long edge north. A band along the north
edge holds the top's logic. The partitions stand in one row below it, bank 0 to the
west, with plain channels of at most 12 um between them, which the outlines below
take at 12 um. The lookup core sits at the band's centre, so that no wire from it is
longer than about 450 um. The lane front ends sit
under their pins, and APB, the crossings and the counters sit at the west end.

The partition outline follows ``NUM_BANKS``. At 8 banks it is derived from the
synthesized partition with every flop counted as its scan flop, which gives 1,818 um²
of cells. With five macros of 16.72 x 84 um, 7,022 um² together, at 46% utilization the
core is (1,818 + 7,022) / 0.46 = 19,231 um². The die's width is ``NUM_BANKS`` times the
partition width plus the channels, and its height is the partition height plus the
band. At 8 banks the partition width W and height H solve 8 W + 7 x 12 = 2.5 (H + 120),
so that the die would be 2.5:1 with the first band estimate of 120 um. The band was
later made taller, as below, and the die is 2.32:1. The 6-bank column keeps the planning estimate of about
2,500 um² of cells and has not been built.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 8 banks
     - 6 banks
   * - Partition core
     - 91.314 x 210.600 um
     - not built
   * - Partition outline
     - 93.474 x 212.760 um
     - 112 x 185 um
   * - Band height
     - 144.72 um
     - 110 um
   * - Die
     - 833.922 x 359.640 um
     - 732 x 295 um
   * - Aspect ratio
     - 2.32
     - 2.48

The band is wire-bound, and its height comes from the horizontal nets that cross its
busiest cut, beside the lookup core.

.. list-table:: Nets across the band's busiest cut, 8 banks
   :header-rows: 1
   :widths: 70 30

   * - Nets
     - Count
   * - Key broadcast
     - 896
   * - Write bus
     - 147
   * - Responses of four partitions (4 x 155)
     - 620
   * - Grants of four partitions (4 x 20)
     - 80
   * - Four lanes between their front ends and result registers and the core (4 x 180)
     - 720
   * - Seeds, configuration, counter events and resets
     - about 80
   * - Total
     - about 2,540

The band routes horizontally on M4 (48 nm pitch) and M6 (64 nm pitch), which give
36.5 tracks per um. The floorplan script counts the nets across the busiest cut from
the synthesized netlist (2,634 east of the lookup core) and sizes the band for them at
50% of those tracks, which gives 144.72 um and a die of 2.32:1.

The first estimate took 60% of the tracks and a band of 120 um. In the global route of
that floorplan (run top-r1), 3,672 nets crossed the band at x = 350 um, more than the
count, since the lookup core's and the result path's own nets cross it too. They used
78% of M4, and the detailed route left 16,742 violations in the band after two passes.
The die is therefore made as tall as the aspect ratio allows, with the lower bound of
2.25:1 kept by the floorplan check. At 6 banks three partitions lie on each side of the
cut, and the band would need about 108 um at 60%, rounded to 110 um.

The band's logic is placed by regions that guide global placement and are released
before legalisation.

.. list-table:: Placement regions in the band
   :header-rows: 1
   :widths: 25 45 30

   * - Region
     - Place
     - Cells over area
   * - Pair feed
     - Strip over the pair's two partitions, above a 2 um row keep-out
     - 15%
   * - Arbitration loop
     - Square on the band's centre line, above the feeds
     - 50%
   * - Response registers
     - One half of the banks on each side of the loop
     - 45%
   * - Lookup core
     - Above the loop, up to the lane front ends
     - 45%
   * - Lane front end
     - Under the lane's key pins, the band's north 30%
     - by the pins' span

The feed strips hold their registers at 15%, because each feed net drops into the pin
edges of both partitions of its pair and crosses the channel between them, and at 30%
the registers and that wiring crowded the channel mouths. The loop is the fan-in of the
slot, pointer, grant and status registers within the lookup core, and keeping it
together keeps the wires between lanes and arbiters short. Each half's response
registers pick every lane's word of that half beside them, so that one result a lane
leaves each half, and the two results meet at the lane's FIFO. Global routing keeps back
0.25 of M2 and M3, where the cells' pins are reached, and 0.10 of M4 to M7, which carry
the band's long nets.

Against the partition's input pin limits, the placement's repair buffers the far branch of
most feed nets, and it puts each repeater where that branch leaves the driver's side, which is
the mouth of the pair's channel. The flow therefore moves each such repeater to the middle of
its own span before the setup repair, so that the repeaters spread along the strip like the
pins that they drive. Left at the mouths, about a thousand of them a pair made the global
route of run make-signoff-2 end with 256 tracks of overflow there.

.. list-table:: Pins against edges, 8 banks
   :header-rows: 1
   :widths: 25 15 60

   * - Edge
     - Pins
     - Capacity
   * - Die, north
     - 1,430
     - Request 938, result 330, update 160, ``clk`` and ``rst_n``. The lanes take the
       middle half of the edge (about 422 um) on M5 and M7, which give 15,400 tracks
       there, so the pins use 9% of them.
   * - Die, west
     - 127
     - APB 79 and scan 48, on M4 and M6 along 337 um.
   * - Partition, north
     - 1,223
     - Lookup 20, keys 896, write bus 147, response 155, clock, reset and scan 5,
       lane-major and alternating between M3 and M5 (48.6 tracks per um). Along
       93.474 um they use about 27% of the tracks, and 22% along 112 um at 6 banks.

Each lane's request and result pins sit together, 158 a lane, lane 0 to the west. The
update port's pins lie east of lane 7, and ``clk`` and ``rst_n`` sit at the centre of the
north edge. Pin placement is a script that reads the order from one committed table.
Each partition copy is placed unturned and unmirrored, so that its pins meet the band
in the same order.

A macro is never turned by a quarter. Its signal pins are on M4 along one long edge and
its supply stripes are M4 across it, and a quarter turn would put the pins where no
M4 wire can leave them and turn the stripes parallel to M5. At 8 banks the key macros
stand in two columns along the partition's west and east edges, two to a column. The
west column is mirrored, so that both columns face a central compare column of about
55 um with their pin edges. The value macro stands upright at the south end of that
column with its pins toward one of the gaps beside it. At 6 banks the wider and shorter
outline takes three upright columns of macros, two high. The key, write and response
registers sit in a strip under the partition's pin edge. The placements of runs
bank-p1 and bank-p2 use the 8-bank arrangement, with the value macro's pins facing the
west gap.

Power grid and IR drop
======================

Partitions route on M1 to M6. Their grid has rails on M1 and M2 along the rows, M5
straps at a 5.4 um pitch across the rows and over the macros, where they reach the
macros' M4 stripes, and M6 straps at a 10.8 um pitch that are the partition's supply
pins for the top. The top routes signals on M1 to
M7, and M8 and M9 carry power only. Its grid runs M9 vertically and M8 horizontally
over the die, fed at bump sites on M9. M7 straps over the partitions reach their M6
pins, and sparse M5 and M6 straps in the band leave its tracks for signals. The lookup
core is the densest spot, at about 2.5 W/mm², so the band's straps are closer there.

The drops of the two levels add, so the specification's static limit of 3% per rail
is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Drop at 0.7 V
   * - ``hlu_bank``
     - 1%
     - 7 mV, from the partition's M6 pins to its cells and macros
   * - ``hlu``
     - 2%
     - 14 mV, from the bumps to the partitions' M6 pins and to the band's cells

The analysis takes 3 mW for each SRAM macro, which makes 120 mW for the 40 macros at 8
banks. The unit's power is estimated at about 220 mW. The flow's power-grid analysis
of the placed partition, without workload activity, estimates its static drop at 0.35%
of the supply, within its 1% share. The top's drop has not been measured.

Clock structure
===============

``clk`` enters at the centre of the north edge. A top-level trunk, a binary tree along
the band's south side, reaches each partition's clock pin through a tap. The partition's
registers are clocked at the pin's arrival plus their own latency inside the partition,
whose mean the partition's flow writes beside its timing views at each corner, and the
trunk brings that sum to the band registers' mean arrival. ASAP7 has one RC set, so the
trunk's wire delay does not shrink at FF as its buffers do, and the partitions are checked
against the band at both corners in flat timing. SRAM clock pins hang on the partition's register tree. The
port registers are placed on leaves near the mean arrival, because the port budgets
count from it. ``pclk`` enters on the west edge and serves only the west end.

The band's register tree is built by the tree builder from leaf clusters of at most 20
registers within 50 um, with clock gates grouped by eight within 50 um. The builder leaves
its branches up to 150 ps apart at SS, the clock-gated ones among them, so every branch
is then delayed by buffers at its highest point until its registers reach the band's
98th-percentile arrival at SS. A branch whose registers all need the same delay gets it
once, where they meet. A branch already later than the target is left as it is: until commit
0babe8a such a branch set the base from which its fellows were padded, and on the rebuild of
make-signoff-2 the four rounds carried the whole band 228 to 298 ps past its target (see *Runs*,
make-signoff-2). Clamped, the same tree ends from 37 ps before to 154 ps after the target, its
late branches where the builder put them. The port budgets are read from this balanced tree. Hold repair
after the tree may use the HB delay cells, since each input and each scan hop between
leaves needs tens of picoseconds of delay at FF.

The partitions' clock pins are held off the clock net while the band's register tree is
built, so that the builder makes no macro tree for them. The trunk then runs from a root
buffer under the ``clk`` pin down to its centre on the band's south side, midway between the
outermost partition pins, and halves the row of partitions at each level: a buffer at the
middle of each group's pins feeds the two halves, down to a tap over each pin. Every
partition is reached through the same buffers and the same length of trunk wire, and a
repeater stands on every stretch longer than 60 um, so that no stretch carries more than
about 52 um (at 8 banks: three repeaters on each 210 um branch from the centre, one on each
105 um branch, none on the 52 um branches to the taps, two on the way down from the root).
The layouts up to run top-e5 used a chain instead, one buffer over each pin from the
centre outwards, with delay buffers at the near taps balanced at SS only; in flat timing of
top-e5 the partitions then stood 58 ps apart at SS and 73 ps apart at FF (see *Runs*, top-s8
and top-c4).

The partition's flow writes its registers' clock latency beside its views
(``hlu_bank_clock.txt``: the mean, least and greatest over its 1,209 registers at each
corner, each register midway between its early and late arrival; ``make bank-clock``). On
bank-r6's layout the mean is 201.4 ps at SS and 129.7 ps at FF, the registers reach 13.8 ps
before and 26.2 ps after the mean at SS. The trunk is judged by each partition's lead, the
band registers' mean less the partition registers' mean, at SS and at FF. After the tree,
and again on global-route parasitics, partitions later than the rest lose delay buffers from
their taps, early ones gain them, and then a chain of delay buffers ahead of the trunk's
centre, or at the root of the band's register tree, brings the partitions' lead, averaged
over both corners, within 8 ps of half the difference between the registers' reach after
and before their mean (6.8 ps on bank-r6's views): with that lead the earliest partition
register at SS and the latest at FF stand about equally far from the band's mean, since the
partitions run early at SS and late at FF against a band whose delay is mostly cells.

Placement estimates do not hold for the tree once it is routed. On global-route parasitics the
band's registers spread over 163 ps at SS between their 2% and 98% points, where the estimates
gave 63 ps, and the far partitions were up to 171 ps late (run top-r2). After global routing the
band's tree is therefore balanced again with the same procedure on the routes' parasitics, and
the trunk after it, as above.

On placement estimates, which take clock wires on M5, the repeated binary trunk met the band
within 5 ps at both corners on a copy of top-r2's placement. On global-route parasitics of the
same copy it did not: the 52 um stretches took 9 to 46 ps of wire delay, most of them 20 to 40 ps,
alike at both corners, the
partitions ran 42 to 51 ps later against the band at FF than at SS, and the two inner pairs
ran 34 to 74 ps later than the outer ones at SS, where their stretches had taken longer routes. After
the balance there the partitions' leads lay between +24 and +47 ps at SS and -33 and -49 ps at
FF (see *Runs*, top-c4). Stretches of 30 um did not help (75 to 77 ps between the corners before the
balance). Holding the clock nets above the leaves to M6 and M7, whose resistance is about a
quarter of M2's, would remove most of the trunk's wire delay, but the global router applies
that range to every such net, the short nets between the band's delay buffers among them: on the
test copy its first global route took about 88 minutes, against 28 for the whole step without
the range, and the step was stopped unfinished after 95. The trunk's nets alone are therefore
routed again on M6 and M7 within the global-route session: the incremental route takes up only
nets whose pins moved, so each trunk driver is taken off its net for one incremental route and put
back for a second, both under that range. On the test copy the partitions' arrivals then came
about 135 ps sooner at SS and 115 ps sooner at FF, and after the balance the worst lead over both
corners was 40.0 ps (leads +14.9 to +40.0 ps at SS, -19.9 to +5.8 ps at FF), against 49.2 ps
with the trunk on the signal layers. The partitions still run 34 to 54 ps later against the band
at FF than at SS, since the band's tree scales more between the corners than the partitions'
path; that remains open.

The ECO stage on the routed database corrects the tree once more, on the routed database's
extraction. On the route of run top-r4 the lane front's leaves ran 45 to 92 ps ahead of the
band's mean arrival at SS but within 20 ps of it at FF: their branch is mostly wire, which the
slow corner does not slow, while the rest of the tree is mostly cells. Each leaf whose port
registers run on average more than 30 ps early at SS gets a chain of small buffers ahead of its
leaf buffer, one for each whole 15 ps step of its lead less 5 ps, which moves it later at both
corners. A register whose clock pin's slew exceeds 50 ps at SS (the limit is 60 ps at TT) stands
far from the rest of its leaf: it moves to the nearest leaf of the same root within 15 um whose
buffer's arrival is within 20 ps of its own leaf's, or gets a buffer of its own beside it.

The second ECO stage (``make top-eco2``) works on the first one's routed database and its
extraction. Those buffers were sized at SS, where each adds about 15 ps, and at FF they add
about 9 ps: on run top-e2 two registers that had taken a buffer of their own and three more ran
52 and 55 ps behind the mean at FF against the 50 ps limit. A leaf whose port registers run on
average more than 40 ps late at FF loses as many of the buffers ahead of it as bring it within
35 ps. A leaf with a clock pin over 55 ps at SS takes the next larger buffer of its family, or,
where its buffer is already the largest, a buffer at the centre of its slow pins drives those
pins alone: on top-e2, seven registers at the far end of one BUFx24 leaf read up to 68 ps at SS
and 65.6 ps at TT.

.. list-table:: Clock arrival after the tree, placement parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - SS (ps)
     - FF (ps)
   * - Band, mean
     - 581.1
     - 360.4
   * - Band, range
     - 559.1 to 614.8
     - 340.8 to 414.9
   * - Partitions, pin arrival plus view insertion delay
     - 582.1 to 614.8
     - 359.0 to 370.7

Partition port budgets
======================

The partition's outputs are registered, and so are its key inputs. The row, operation,
lane mask and write controls go straight through a small decode to the SRAM pins,
whose registers capture them at E5. Every partition input comes from a pair feed
register about 50 um away. Budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Budget
     - Value
     - Derivation
   * - Inputs, latest arrival
     - 550 ps
     - The pair feed register (clock to output about 50 ps) drives about 50 um of
       wire, at about 1 ps per um at SS with OCV, so its arrival lies well inside the
       budget, which keeps the margin of the first plan for 450 um. The partition
       keeps 1,000 − 550 − 30 (uncertainty) − 55 (SRAM setup of 50 ps typical with a
       10% derate) = 365 ps for the decode and the wire to its farthest macro.
   * - Inputs, earliest arrival
     - 65 ps
     - The SRAM's hold of 50 ps typical with its 10% derate (55 ps), taken at FF, plus
       8 ps of hold uncertainty, rounded up, with no credit for the decode. The top's paths to the partition pins
       must be at least this long at FF.
   * - Outputs, latest departure
     - 200 ps
     - Response register clock to output and a buffer to the pin. The top keeps
       1,000 − 200 − 30 − 20 (setup) = 750 ps to bring the response up to about 450 um
       to its E7 registers.
   * - Outputs, earliest departure
     - 0 ps
     - Outputs change only after the clock edge, and the top checks hold on its side.

The compare path runs from the SRAM output through the 112-bit compare and the way
select into the response registers. It keeps 150 ps of slack for B0.

.. list-table:: Compare path budget at SS
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ps
   * - SRAM clock to output, 218 ps typical with a 10% derate
     - 240
   * - Wire into the compare column and fan-out of each stored bit to eight lanes
     - 100
   * - XOR and a four-level AND tree over 112 bits, 5 levels
     - 255
   * - Final AND with valid, parity and table ID, 1 level
     - 51
   * - Lowest matching way and hit, 2 levels
     - 102
   * - Setup and uncertainty
     - 50
   * - Path
     - about 800
   * - Slack in the 1,000 ps period
     - about 200

Timing exceptions
=================

Inside ``clk`` the top's functional constraints hold four setup false paths, on the
scan controls and on the partitions' scan pins. Their hold checks stay, and the shift
mode times the same paths at its 10 ns period. Sign-off holds ``scan_en`` and
``scan_mode`` at 0 by case analysis, so the first two exceptions serve only the flow's
own timing, which leaves both ports free. Flat timing cannot end a path on the
hierarchical ``scan_in`` pin, so it applies the third exception through that pin instead.

``make exception-proof`` proves each exception on the final netlists of both levels,
with the partition's netlist under every copy. It traces through buffers, inverters
and delay cells only, and any other cell reached fails the proof.
``make exception-proof-bad`` gives it a partition netlist whose ``scan_in`` also drives
the D pin of a scan flop, and passes only when the proof fails on that pin.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Exception
     - Mode
     - Reason
     - Proof
   * - ``-from scan_en``
     - ``func``, flow only
     - The port is 0 in functional operation. Its tree to every scan flop still gets
       hold repair.
     - Every pin reached is the SE pin of a scan flop or a clock gate, not inverted.
   * - ``-from scan_mode``
     - ``func``, flow only
     - The port is 0 in functional operation, and it only holds the synchronised
       resets inactive.
     - It reaches exactly one two-input gate in each of the two ``hlu_rst_sync``
       instances (``u_core_sync``, ``u_apb_sync``). The gate's other input comes from
       the synchroniser's second stage, and the gate passes it while ``scan_mode`` is 0.
   * - ``-to gen_bank*/scan_in``
     - ``func``
     - The partition's ``scan_in`` is captured only by the SI pin of its first scan
       flop, which takes it only while ``scan_en`` is 1.
     - Every pin reached inside the partition is the SI pin of a scan flop whose SE pin
       follows ``scan_en`` without inversion.
   * - ``-through gen_bank*/scan_out``
     - ``func``
     - The partition's ``scan_out`` is read only by the tester while the chains shift.
     - Every pin reached outside the partition is its own port (``scan_out[14]`` to
       ``scan_out[21]``) or an SI pin as above.

Latency and throughput
======================

The latency of a batch is the number of ``clk`` cycles from its request transfer edge
(E0) to the edge from which ``res_valid`` presents it. A batch is free of bank
conflicts when each of its lanes finds its slot free on arrival, both halves of each
lane win at their first request, no update holds their banks, and ``res_ready`` has
been high so that no earlier batch holds the result port. An update that holds a bank
counts as a bank conflict. The specification's limit of 11 cycles applies to such
batches, and the design gives 9.

Throughput is measured by the workload run. Each batch has eight valid lanes, with
four distinct installed flows and four lanes that repeat one of them. ``batch_cycles``
is the mean number of cycles between batch completions (result transfers) over the
sustained window. The specification asks for at most 3 cycles at 8 banks and at most
4 at 6 banks. The run prints ``FIGURE batch_cycles``, ``FIGURE banks`` and ``FIGURE
latency_cycles``, the last being the longest latency among batches free of bank
conflicts. Its figures on the RTL are entered in `Sizes and margins`_.

Sizes and margins
=================

Sizes are stated at their planned values, and the values measured by synthesis,
placement, the models and the testbench are entered beside them. Setup and hold figures
at SS and FF that take in paths to or from the SRAM macros, such as a whole level's worst
slack and the compare path, are estimates, because the SRAM model (``fakeram_256x128``)
has a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 26 20 28 26

   * - Item
     - Planned
     - Basis
     - Measured
   * - Partition cells
     - 18,000
     - Specification's estimate, limit 36,000
     - 15,313 at synthesis, 17,993 placed and 19,633 routed (run bank-r6), taps and
       fill aside
   * - Partition flops
     - about 1,200
     - `Scan and clock gating`_
     - 1,209 at synthesis
   * - Top's own cells
     - 36,000 to 40,000
     - Counted from its units, about 10,500 flops, limit 40,000
     - 54,193 at synthesis of the frozen RTL without buffers and ties (run eco-trial);
       53,939 and 16,870 flops before the kept module at the pick's input (run top-p6)
   * - Cells in all
     - about 182,000 at 8 banks
     - ``NUM_BANKS`` times the partition plus the top
     - about 224,000: 8 routed partitions of 19,633 and 66,649 placed top cells
       before its clock tree (runs bank-r6, top-p6)
   * - ``NUM_BANKS``
     - 8
     - 40 SRAM macros at five a partition
     -
   * - Lane queue
     - 3 entries
     - `Lane queues and credits`_
     -
   * - Result FIFO
     - 8 entries
     - Batches in flight
     -
   * - Conflict-free latency
     - 9 cycles
     - `Pipeline`_, limit 11
     - 9 cycles (``latency_cycles`` of the workload run)
   * - ``batch_cycles``, 8 banks
     - about 2.4
     - Planning estimate, limit 3
     - 2.306 (workload run, ``banks`` = 8)
   * - Arbitration loop
     - 13 levels, 790 ps
     - At least 190 ps of slack at SS
     - Synthesized and unplaced, at SS with the 5% derate and 30 ps of uncertainty:
       worst path of 15 cells (9 logic), 565 ps, 390 ps of slack. Pending flag to
       pending flag: 13 cells, 409 ps of slack. Placed, on global-route parasitics
       (run top-p6): row to row 192.6 ps, pending to pending 299.6 ps, to the
       credit flag 202.5 ps of slack. Frozen RTL, placed, on placement parasitics
       (run eco-trial): 126.8 ps over the whole loop, short of 190 ps because
       placement repair did not see the loop's 810 ps limit, and 240.0 ps once
       repaired to it.
   * - Compare path
     - about 800 ps
     - At least 150 ps of slack at SS
     - 156.8 ps of slack placed (run bank-p1)
   * - T
     - from the models
     - `Arbitration, merge and replay`_
     - model results at 4 lanes
   * - ECO 1 cells added
     - at most 300
     - Trial synthesis on the A0 netlist
     - 194 (run eco-trial): 13 in each ``hlu_bank_candidates``, 74 in the replay
       flags, 16 in the lookup core. The arbiters' netlist is unchanged. Not yet
       spliced into a placed top against the kept boundary.
   * - ECO 2 cells added
     - about 70
     - Trial synthesis on the A0 netlist
     - 56 (run eco-trial): three for each lane's wildcard, one in each
       ``hlu_tid_match``
   * - SLVT share
     - at most 25% of cells
     - Specification's limit
     - 0% in the partition (LVT only), 23.1% of the top's placed cells (run top-p6)
   * - Band height
     - 144.72 um
     - `Floorplan`_
     -
   * - Partition outline
     - 95 x 217 um
     - `Floorplan`_
     - derived again from the synthesized area, `Floorplan`_

The unit's 40 SRAM macros fix ``NUM_BANKS`` at 8, so the bank count is no longer
chosen from the cell count. The specification's total of about 164,000 placed cells is
not met: the partitions come to about 19,600 routed cells each, and the top has about
three times its planned 20,000. Its largest units in the synthesis report of run top-p3 are
the lane queues (10,464 cells), the result FIFOs (7,640) and the pair feeds (8,684).

The partition was placed in runs bank-p1 and bank-p2. Synthesis maps it with the area
script to a 200 ps target, because the default mapper left the compare path 11.5 ps
short.

.. list-table:: ``hlu_bank`` after placement
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Utilization
     - 46.0% at floorplan, 47.6% placed
   * - Setup at SS
     - WNS +2.8 ps, TNS 0
   * - Hold at FF
     - −7.9 ps before hold repair, with ideal clocks (no clock tree yet)

B0 changes and A0 reserves
==========================

B0 adds two changes as ECOs on the routed A0 databases. A0 ships without them. Each ECO
adds at most 300 cells and moves at most 1,000 at its level. Macros, pins and the power
grid stay fixed, and new flops join existing clock leaves and scan chains. Each ECO is
proved equivalent to the patched RTL and signed off against the same targets, under
the configurations ``hlu_b0`` and ``hlu_bank_b0``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - ECO
     - Level
     - Change
   * - 1
     - ``hlu``
     - A flag per lane is set when the lane was replayed in each of the last two
       passes. At a bank, flagged requesters win over unflagged ones, with
       round-robin among the flagged.
   * - 2
     - ``hlu_bank``
     - A request whose table ID is all ones matches a stored entry of any table ID.

A0 keeps these reserves for B0:

- The arbitration loop keeps at least 190 ps of slack at SS. Before the RTL is frozen,
  the ECO 1 logic is applied to a trial copy of the placed A0 database and timed.
- Each bank's pick reads its requesters from a kept module ``hlu_bank_candidates``,
  which computes them again from the bank's requests and its open flag. The merge
  reads its own copy of the same AND. The module's output is then a net of its own in
  the A0 netlist and database, so that ECO 1 changes only the contents of the eight
  instances and gives them a flag input. Without the boundary, synthesis maps the pick
  and the merge together from one vector, no net carries the pick's input alone, and
  ECO 1 would have to replace each arbiter's logic whole.
- The compare path keeps at least 150 ps of slack at SS.
- Each lane-and-way table-ID equality is its own 8-bit term in a kept module, joined
  to the tuple match by a final AND, so that ECO 2 changes only that AND's inputs and
  stays near 70 cells. Flat synthesis would otherwise merge the table-ID compare into
  the 112-input AND tree and leave 256 XNOR outputs to force.
- Spare cells of about 1% of the cells are placed in the lookup core and in each
  compare column, in clusters of ten gates whose inputs are tied low. In the compare
  column each cluster is fixed, and the rows beside it are kept from the global placer.
  In the lookup core the clusters are placed with the region's cells, and only the
  region's density leaves room beside them.

B0's priority rule lengthens T, so T is derived for both arbitrations and the larger
value is specified for both steppings.

RTL freeze
----------

The A0 RTL is frozen at commit 53c3ec6. That commit made the last change that the first
full pass through the flow called for, the kept module at each bank pick's input, after
which ECO 1 splices into the placed top as a patch of 275 new cells. From the freeze on,
a change to A0's logic is made as an ECO on the routed databases, in the same way as the
B0 changes. Tests may still be added to the bench.

Verification
============

An untimed SystemVerilog reference model (``tb/hlu_ref_model.sv``) is written from this
specification and serves as the testbench's scoreboard. The self-checking testbench is
also written from the specification, in twelve runs, and all 12 pass on the RTL. The run
of the top's reset of both domains goes on into scan shift, entered with a result held
against ``res_ready`` and left through both resets, and then checks lookups again.
Since a core reset clears the counters and only lookups make their events, each run
reads HIT_COUNT, MISS_COUNT, REPLAY_COUNT and PARITY_COUNT after its first core reset and
before any batch, and expects 0. The reset run of both domains does the same after each
of its resets in traffic, while LOOKUP_EN is still 0, so that a slot whose half is left
pending by the reset shows as replays that no batch made.

Three Murphi models are run by ``make model`` outside CI, at the smallest size at which
requests collide, and *Lookup core models* gives their sizes, results and what they
leave out. ``model/hlu_coalescer.m`` follows the coalescer cycle by cycle, with lane
queues and credits, slots, round-robin under both arbitrations, merge, replay, update
reservation, lane order and gather, and it checks the visibility rule V.
``model/hlu_arbitration.m`` keeps only the slots, the bank pointers, the B0 flags and
the update port. It finds T for both arbitrations and checks moves of an entry whose
old copy is removed by a clear or by an overwrite. ``model/hlu_ports.m`` models the
messages of the request, result and update ports and of the two handshakes between
the clocks, where a message that a state does not expect is an error. It covers
3.3 million states in 98 s. It found the faults that led to the seed rule, the
``pclk`` side's view of the core reset, the port-open flag and the injection arm rules
given above, and the RTL follows the corrected rules. The models check ownership,
data, order and deadlock.
