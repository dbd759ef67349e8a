===============================
Dinant-HLU ports and registers
===============================

The top ``hlu`` takes batches of eight lookups on its request port and returns their
results in the same order on its result port. The slow path writes and clears
table entries through the update port. Configuration and counters sit behind an APB
port. The request, result and update ports are synchronous to ``clk``, and the APB port
to ``pclk``, which is asynchronous to ``clk``. Hashing, the entry format and the match
rule are defined in *Dinant-HLU specification*, sections Hashing and Entry format.

Ports
=====

Lane *i* of a per-lane field occupies the slice ``W*i +: W`` of the port, where *W* is the
field's width in one lane.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``req_valid``
     - in
     - 1
     - A batch is offered
   * - ``req_ready``
     - out
     - 1
     - The unit can take a batch
   * - ``req_key``
     - in
     - 896
     - Key of each lane, 112 bits a lane. Bits 111:104 of a key are the table ID and
       bits 103:0 the tuple.
   * - ``req_lane_valid``
     - in
     - 8
     - 1 where the lane carries a lookup
   * - ``req_tag``
     - in
     - 32
     - Tag of each lane, 4 bits a lane
   * - ``res_valid``
     - out
     - 1
     - A batch's results are presented
   * - ``res_ready``
     - in
     - 1
     - The receiver can take the results
   * - ``res_lane_valid``
     - out
     - 8
     - The batch's ``req_lane_valid``
   * - ``res_hit``
     - out
     - 8
     - 1 where the lane hit
   * - ``res_bucket``
     - out
     - 8
     - 1 where the hit is in bucket B
   * - ``res_way``
     - out
     - 16
     - Way of the hit, 2 bits a lane
   * - ``res_action``
     - out
     - 256
     - Action word of the hit, 32 bits a lane
   * - ``res_tag``
     - out
     - 32
     - The batch's ``req_tag``, the tags of all lanes unchanged
   * - ``upd_valid``
     - in
     - 1
     - An update is offered
   * - ``upd_ready``
     - out
     - 1
     - The unit can take an update
   * - ``upd_clear``
     - in
     - 1
     - 1 for a clear, 0 for a write
   * - ``upd_bank``, ``upd_row``, ``upd_way``
     - in
     - 3, 8, 2
     - Entry addressed by the update
   * - ``upd_key``
     - in
     - 112
     - Key to store (write only)
   * - ``upd_action``
     - in
     - 32
     - Action word to store (write only)
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB controls
   * - ``paddr``
     - in
     - 8
     - Byte address. Bits 1:0 are ignored.
   * - ``pwdata``, ``prdata``
     - in, out
     - 32 each
     - Write and read data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - Access complete, and access failed
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23 each
     - Scan chains. ``scan_out`` is 0 in the RTL, and the chains exist in the netlist.

Handshakes
==========

A transfer takes place at a rising edge of ``clk`` at which a port's valid and ready are
both 1. The unit samples a port's data only at that edge, so a sender may change its
data and withdraw valid before a transfer. ``req_ready``, ``upd_ready`` and ``res_valid``
are register outputs and do not depend on ``req_valid``, ``upd_valid`` or ``res_ready`` in
the same cycle.

Request port
------------

``req_ready`` is 1 while all of the following hold:

- each lane holds a credit,
- fewer than 8 batches are in flight,
- the core's copy of LOOKUP_EN is 1 and no seed change is pending (SEED_PENDING
  is 0),
- the sweep after the last core reset is done and the core holds a configuration
  copy taken since that reset.

A batch is in flight from its request transfer to its result transfer. Each lane has
three credits. One is taken from each lane at each request transfer, whether the
lane is valid or not, and it is returned when that lane's lookup has been served in
both buckets. Back-to-back batches whose lanes collide on banks can therefore hold
``req_ready`` at 0 for a while. With the result port blocked, the unit accepts 8
batches and then holds ``req_ready`` at 0 until a result transfer.

Result port
-----------

``res_valid`` rises when a whole batch is ready. While ``res_valid`` is 1 and
``res_ready`` is 0, ``res_valid`` and all ``res_*`` outputs hold their values. After a
transfer the next batch can be presented in the following cycle, so the port can pass
one batch a cycle. While ``res_valid`` is 0, all ``res_*`` data outputs are 0. Batches
leave in the order of their request transfers.

.. list-table:: Lane result
   :header-rows: 1
   :widths: 28 12 10 12 19 19

   * - Case
     - ``res_lane_valid``
     - ``res_hit``
     - ``res_bucket``
     - ``res_way``
     - ``res_action``
   * - Lane-valid bit 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - A way of bucket A matches
     - 1
     - 1
     - 0
     - Lowest matching way of bucket A
     - That way's action word
   * - Only a way of bucket B matches
     - 1
     - 1
     - 1
     - Lowest matching way of bucket B
     - That way's action word
   * - No way matches
     - 1
     - 0
     - 0
     - 0
     - 0

A batch whose lanes are all invalid passes through like any other and returns with
``res_lane_valid`` at 0.

Update port
-----------

``upd_ready`` is 1 while no update is buffered or in progress, the core's copy of
UPDATE_EN is 1, and the sweep after the last core reset is done and the core holds a
configuration copy taken since that reset. It is 0 in the cycle after a transfer.
After a write transferred at edge U0 the next transfer can take place at U0 + 3 at the
earliest, and after a clear at U0 + 2.

A write (``upd_clear`` = 0) stores ``upd_key`` with its valid bit set in way ``upd_way``
of row ``upd_row`` of bank ``upd_bank``, and stores ``upd_action`` as that way's action
word. The row has good parity unless the write carries an armed injection. The other
ways of the row keep their action words. A clear (``upd_clear`` = 1) stores the cleared
row in that way and ignores ``upd_key`` and ``upd_action``. An accepted update always
completes, whatever UPDATE_EN or ``presetn`` do meanwhile. At 6 banks an update to bank
6 or 7 is accepted and has no effect.

The unit does not check where an entry is placed. An entry is found only in a way of
bucket A or bucket B of its tuple under the seeds in use, and the slow path must place
it there. All copies of one tuple under different table IDs share that pair of
buckets, so one tuple can be installed in at most eight tables at once.

APB port and registers
======================

The APB port follows APB3. An access completes in the cycle in which ``psel``,
``penable`` and ``pready`` are all 1. ``pready`` is 1 only in that cycle, and ``prdata``
and ``pslverr`` are 0 in all other cycles. Accesses to CTRL, STATUS, SEED_A and SEED_B
complete with no wait state, except just after an APB reset. A counter read has wait
states while its snapshot crosses to the core and back, and their number depends on the
phase of the two clocks.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 14 58

   * - Offset
     - Register
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - 0
     - [0] LOOKUP_EN, [1] UPDATE_EN, [2] PARITY_EN, [3] PARITY_INJECT. Bits 31:4 read 0.
   * - 0x04
     - STATUS
     - see below
     - [0] CORE_OUT_OF_RESET, [1] SWEEP_DONE, [2] CONFIG_COPIED, [3] SEED_PENDING,
       [4] IDLE. Bits 31:5 read 0.
   * - 0x08
     - SEED_A
     - 0
     - [15:0] seed of hash A. Bits 31:16 read 0.
   * - 0x0C
     - SEED_B
     - 0
     - [15:0] seed of hash B. Bits 31:16 read 0.
   * - 0x10
     - HIT_COUNT
     - 0
     - Valid lanes that hit
   * - 0x14
     - MISS_COUNT
     - 0
     - Valid lanes that missed
   * - 0x18
     - REPLAY_COUNT
     - 0
     - Requests that lost arbitration
   * - 0x1C
     - PARITY_COUNT
     - 0
     - Ways found with bad parity

CTRL, SEED_A and SEED_B read back what was written, and ``presetn`` clears them. The
core acts on a value written to them within 10 ``pclk`` periods after the end of the
write.

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Effect in the core
   * - LOOKUP_EN
     - Opens the request port, subject to the conditions under `Request port`_.
       Clearing it closes the port, and batches in flight complete.
   * - UPDATE_EN
     - Opens the update port. Clearing it closes the port, and an accepted update
       completes.
   * - PARITY_EN
     - A way must have good parity to hit, and bad ways are counted. Each bucket read
       uses the value held by the core when it is granted.
   * - PARITY_INJECT
     - A write that changes the bit from 0 to 1 while CORE_OUT_OF_RESET is 1 arms one
       injection, which makes one later update write store the parity bit of key
       byte 0 inverted. A write that leaves the bit at 1 arms nothing, and neither
       does a copy after a core reset or a seed write. Two arming writes before the
       arm reaches the core arm once. An arm that reaches the core while it holds an
       unused injection adds nothing. To arm again, write 0 and then 1.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Reads 1 when
   * - CORE_OUT_OF_RESET
     - the core is out of its internal reset, as seen through the ``pclk`` side's
       synchroniser of the core's out-of-reset flag
   * - SWEEP_DONE
     - the sweep after the last core reset is complete
   * - CONFIG_COPIED
     - the core's copy of CTRL, SEED_A and SEED_B is current. It reads 0 after either
       reset and from a write to any of the three registers until the copy that
       follows it is complete.
   * - SEED_PENDING
     - the core's copy of SEED_A or SEED_B differs from the seeds in use
   * - IDLE
     - no batch is in flight and no update is buffered or in progress

STATUS bits 1 to 4 come from the core through synchronisers and follow it within 3
``pclk`` periods. Bits 1 to 4 read 0 while the core is in reset.

The counters are 32 bits wide, saturate at 0xFFFFFFFF, and are cleared by the read that
returns them. They live in the core, so ``rst_n`` clears them and ``presetn`` does not.

.. list-table:: Counter events
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - HIT_COUNT
     - Each lane with lane-valid 1 whose result is a hit
   * - MISS_COUNT
     - Each lane with lane-valid 1 whose result is a miss
   * - REPLAY_COUNT
     - In each cycle, each pending half that requested a bank and was neither granted
       nor merged. Halves that wait at a bank held by an update are not counted. A
       replay reaches the counter two edges after the edge that registers its bank's
       grant.
   * - PARITY_COUNT
     - In each lookup read of a bucket while PARITY_EN is 1, the ways with bad parity
       (0 to 4), once per read however many lanes share it

A batch's hit, miss and parity events are counted before its result is presented.

.. list-table:: PSLVERR
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - Offset 0x20 to 0xFF
     - PSLVERR, no effect, ``prdata`` 0
   * - Write to STATUS or to a counter
     - PSLVERR, no effect, the counter is not cleared
   * - Counter read while CORE_OUT_OF_RESET is 0
     - PSLVERR, no effect, ``prdata`` 0
   * - Counter read during which the core enters reset
     - PSLVERR, ``prdata`` 0, and the counter is cleared by the reset

Requests that meet
==================

Lanes on one bucket
-------------------

Lanes whose pending halves request the same row of one bank in one cycle, from the same
batch or not, are merged into one read. Each merged lane compares its own key, and its
result is the one it would get alone. A merged read counts its bad ways once.

Lanes on one bank
-----------------

A bank serves one row a cycle. Among lanes that request different rows of one bank,
the bank's round-robin pointer picks the winner, and the others are replayed in the
next cycle and counted in REPLAY_COUNT. Replay changes when a lane is served, not its
result, and results still leave in batch order. The two halves of one lookup never
request the same bank, because bucket A lies in the lower half of the banks and bucket
B in the upper half. An update takes its bank ahead of lookups, which wait without
being counted as replays.

An update and lookups on one entry
----------------------------------

Let U0 be the edge of an update's transfer. V = 1 is the visibility delay. A batch
transferred at U0 + V or later sees the update in all lanes. A batch transferred at U0
or earlier sees, in each lane, either the old or the new contents of the entry, and
lanes of one batch may differ.

Moving an entry between its buckets
-----------------------------------

The two halves of one lookup can be read up to T cycles apart. T is a named quantity
of the design, and its value is given in the specification, section Arbitration, merge
and replay. To move an entry to its other bucket, the slow path first writes the new
copy. Any update that removes the old copy, whether a clear of its way or a write of
another key over it, must then be transferred at least T cycles after the write of
the new copy. With that spacing, each lookup of the key finds it in one bucket or the
other. With less spacing, a lookup of the key may hit in either bucket or miss. An
entry moved to another way of the same bucket needs no spacing, provided the new copy
is written first, because one read returns all four ways.

Back-to-back updates to one row
-------------------------------

Updates take effect in the order of their transfers. A write's read-modify-write of
the value row follows the previous update's last write, so writes to different ways of
one row keep each other's action words. Of two updates to one way, the later one
decides the contents.

Counter reads and events
------------------------

The core takes a counter's snapshot and clears the counter in one core cycle, and the
counter keeps only that cycle's increment. Each event is counted once, either in the
value read or in the counter afterwards. The snapshot is taken at some cycle between
the start of the access and its completion, so an event that occurs during a counter
read may fall on either side. A counter read abandoned by ``presetn`` may have cleared
its counter, and the events counted before its snapshot are then lost.

Configuration writes in traffic
-------------------------------

Batches and updates transferred before the core acts on a change of LOOKUP_EN or
UPDATE_EN complete normally. PARITY_EN takes effect per bucket read, so the lanes of a
batch in flight may be checked under either value. The seeds in use change only in a
cycle in which the request port is closed and no batch is in flight, so that each
batch is hashed with one pair of seeds. A seed write that changes a seed while the
port is open sets SEED_PENDING, which closes the port by itself, and batches in flight
complete with the old seeds. Once no batch is in flight the new seeds are put in use,
SEED_PENDING clears and the port opens again if LOOKUP_EN is still 1. Software need not
write LOOKUP_EN for a seed change. Rewriting the seed in use has no effect on
SEED_PENDING or the port. Entries installed under the old seeds stay where they are,
and are found only where the new seeds map them to the same buckets.

Parity injection and updates
----------------------------

An armed injection applies to the first write, not clear, that the core issues after
the arm has reached it. A write transferred later than 10 ``pclk`` periods after the end
of the arming CTRL write carries the injection, unless an earlier write has used it. A
write transferred before that may or may not carry it. A core reset discards an
injection that the core holds and has not used, and an arm that has not yet reached
the core is dropped once CORE_OUT_OF_RESET reads 0. ``presetn`` clears PARITY_INJECT
and drops an arm that has not yet reached the core, but not an injection that the
core already holds.

Resets
======

``rst_n`` resets the core and the partitions, and ``presetn`` resets the APB registers
and the ``pclk`` side of the crossings. Each reset must be held low for at least its
minimum length, derived in the specification, section Resets. A port never accepts a
transfer while the logic behind it is in reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Table entries
     - Cleared by the sweep after the release
     - Kept
   * - Batches in flight
     - Discarded without results
     - Complete
   * - Update buffered or in progress
     - Discarded
     - Completes
   * - Counters
     - 0
     - Kept
   * - Injection held by the core
     - Discarded
     - Kept
   * - CTRL, SEED_A, SEED_B
     - Kept, and copied again after the release
     - 0, and copied to the core after the release
   * - Counter read in progress
     - Ends with PSLVERR
     - Abandoned, and the access is served again if still presented

With both resets asserted together, each state in the table takes its ``rst_n``
outcome, except that CTRL, SEED_A and SEED_B become 0. The ports then stay closed after
the release until LOOKUP_EN and UPDATE_EN are written 1.

Core reset
----------

Within 5 ``clk`` cycles after ``rst_n`` falls, the internal core reset is asserted.
From its first cycle ``req_ready``, ``upd_ready`` and ``res_valid`` are 0 and the
``res_*`` data outputs are 0, so no transfer takes place in any cycle of the internal
reset. A transfer in the cycles before it is discarded with the rest of the state, and
after power-up the outputs are undefined until the reset has acted. The three outputs
stay 0 while ``rst_n`` is low. After the
release, the request and update ports stay closed through the 256-cycle sweep and
until the core holds a new configuration copy. No request or update is therefore
accepted in the first cycle after the release, nor in the 256 cycles that follow. If
CTRL enables them, both ports open within 264 ``clk`` cycles of the release. The
core's copy of LOOKUP_EN is 0 until that copy arrives, so the copy puts its seeds in
use at once.

APB accesses continue through a core reset. CORE_OUT_OF_RESET falls about 4 ``pclk``
periods after ``rst_n`` falls, and it rises only after the core has left its internal
reset. A counter read that starts between a change of ``rst_n`` and the matching change
of CORE_OUT_OF_RESET can end either way, with PSLVERR or with the count.

APB reset
---------

Within 3 ``pclk`` periods after ``presetn`` falls, ``pready``, ``prdata`` and ``pslverr`` are
0, and they stay 0 while ``presetn`` is low. An access that is still presented when
``presetn`` rises is served after the release. An access whose setup phase falls in the
first three ``pclk`` cycles after the release takes up to three wait states and is
otherwise served normally, and a counter read then completes with the count, because
the minimum reset length leaves the crossings at rest. The core keeps running during an
APB reset. After the release, the copy of the cleared registers closes the request and
update ports within 8 ``pclk`` periods, and the seeds 0 are put in use once no batch is
in flight.

Scan
====

In functional operation ``scan_mode`` and ``scan_en`` are 0. In scan shift both are 1,
both clocks run at 100 MHz, and the synchronised resets are held inactive. A return
from scan shift to functional operation needs both resets. The chains are listed in
the specification, section Scan and clock gating.

B0 stepping
===========

B0 changes two behaviours. At a bank, a lane that was replayed in each of the last two
passes wins over lanes that were not, with round-robin among such lanes. A pass of a
lane is a cycle in which a half of it requests a bank that no update holds, and it is
lost when such a half is replayed. This changes when lanes are served and not their
results, and T covers both arbitrations. A lane whose table ID is 0xFF matches a stored
entry of any table ID, with the same choice among matching ways as in the lane result
table. In A0, 0xFF is an ordinary table ID.

Partition ports
===============

``hlu_bank`` has no parameters. Its inputs come from the E4 registers of its pair
feed and are sampled at E5. Its outputs are registered.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset tree
   * - ``look_op``
     - in
     - 3
     - 0 idle, 1 lookup, 2 value read, 3 write, 4 clear, 5 sweep, 6 and 7 idle
   * - ``look_row``
     - in
     - 8
     - Row of the operation
   * - ``look_lanes``
     - in
     - 8
     - Lanes served by a lookup
   * - ``look_parity_en``
     - in
     - 1
     - PARITY_EN for a lookup
   * - ``key_lane``
     - in
     - 896
     - Key broadcast, 112 bits a lane
   * - ``wr_way``
     - in
     - 2
     - Way of a write or clear
   * - ``wr_key``
     - in
     - 112
     - Key of a write
   * - ``wr_action``
     - in
     - 32
     - Action word of a write
   * - ``wr_inject``
     - in
     - 1
     - Store the parity bit of key byte 0 inverted in this write
   * - ``scan_en``, ``scan_in``
     - in
     - 1 each
     - Scan shift enable and chain input
   * - ``scan_out``
     - out
     - 1
     - Chain output, 0 in the RTL
   * - ``resp_hit``
     - out
     - 8
     - 1 where a served lane matched a way
   * - ``resp_way``
     - out
     - 16
     - Lowest matching way, 2 bits a lane
   * - ``resp_value``
     - out
     - 128
     - Value row, way *w*'s action word at ``32*w +: 32``
   * - ``resp_parity_errors``
     - out
     - 3
     - Ways with bad parity in the bucket read, 0 to 4

A write is two operations on consecutive cycles on the same row, a value read and
then a write, and the top holds ``wr_*`` stable through both. The partition registers
``wr_*`` at the value read and uses them at the write. At the write, key macro ``wr_way``
receives the new key row, and the value macro receives the row read at the value read
with word ``wr_way`` replaced by ``wr_action``. A clear writes the cleared row into key
macro ``wr_way``, and a sweep writes it into all four key macros at ``look_row``.

After the E6 edge that follows a lookup, the ``resp_*`` outputs give that lookup's
result for the lanes in ``look_lanes``. ``resp_parity_errors`` is 0 when
``look_parity_en`` was 0. After the E6 edge of any other operation, ``resp_hit`` and
``resp_parity_errors`` are 0, and ``resp_way`` and ``resp_value`` are defined only after
a lookup.
