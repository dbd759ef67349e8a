===========================================
top-c2: balanced register tree, hold repair
===========================================

The second clock tree of the top (``make top-cts``, ``build/hlu``), on the same placement as
top-c1. The builder's register tree, the partition trunk and the flow's settings are those
of top-c1. Two changes follow from its reports.

Cause
=====

With the builder's tree the band's register arrivals spread from 427 to 579 ps at SS
before the root was delayed. The spread came from whole branches and not from single
leaves: the lane front ends sat at 476 to 525 ps, the result path's FIFOs and gather near
485 ps, and the control unit's counters near 562 ps. Every clock gate's branch and every
free branch was a separate offset, so scan hops and short paths between branches failed
hold by up to 145 ps.

Balancing alone did not bring hold repair to an end. A scratch copy of the balanced tree,
read with the flow's constraints before repair, had 9,249 endpoints below the 10 ps hold
margin::

    from an input port                               994   (971 failing)
    scan hop between registers on different leaves  7,462  (2,777 failing)
    functional path between registers                 793  (306 failing)
    any path between registers on one leaf              0

An input's hold counts from the reference register's early arrival and ends at the
capturing register's late arrival, so at FF each input needs 40 to 60 ps of delay for the
5% derates on about 355 ps of insertion alone, and each scan hop between leaves needs
about 10 to 30 ps. The flow's smallest free buffer gives about 12 ps at FF, and repair
stopped at its buffer limit once more::

    [INFO RSZ-0046] Found 8983 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15579 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Fix
===

``top_cts_balance.tcl`` runs first in the post-tree hook. It walks the built tree from the
``clk`` port and, for each net, takes the least delay that the registers below it still
need to reach the band's 98th-percentile arrival at SS. Where a branch needs more than its
parent, delay buffers (BUFx4f) go in front of that branch's buffer or clock gate, so a
delay that a whole branch needs is added once, at its top. The rounds count in steps of
32, 24, 18 and 14 ps, since a delay buffer takes 13 ps in a chain and up to 30 ps in front
of a BUFx24, and delay once added cannot be taken out. The constraints are then read, so
the port budgets follow the balanced tree, and the trunk only shifts it as a whole.

Repair now runs in two passes. Setup repair runs with the flow's cells. Hold repair alone
may use the HB delay cells (up to 30 ps each at FF), which the platform's list of cells not
to use otherwise bars.

``make top-cts``, ``make top-grt`` and ``make top-route`` start from the saved database of
the stage before when it exists. The flow counts every stage out of date after any edit
of ``config.mk``, and the tree's target had begun to synthesise the top again.

Results
=======

Balancing added 290 delay buffers and narrowed the band from 427 to 579 ps to 529 to
591 ps at SS, before the trunk moved it as a whole::

    clock: band registers 16731, 426.6 to 579.4 ps slow before balancing
    clock: 290 delay buffers balance the band to 553.1 ps, registers 529.2 to 590.6 ps slow
    clock: register tree root delayed by 4 buffers
    clock: 48 delay buffers in the partition taps
    clock: band registers' mean 581.1 ps slow, 360.4 ps fast

Hold repair then converged in one pass, with the worst hold slack above zero and within
the margin::

    [INFO RSZ-0046] Found 8983 endpoints with hold violations.
        final |       6 |      39 |            0 |    +0.6% |   9.442 |   0.000 | gen_lane[4].u_lane_front/fe_bank_b[1]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A first run with the balanced tree and the flow's buffers (build/top_cts2 keeps its log)
stopped at 15,579 buffers (RSZ-0060) with the worst hold at -46.6 ps. The figures below
are read on the saved database with placement parasitics and clock wires on M5. Band
arrivals are midway between early and late, as the port budgets count them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - top-c1
     - top-c2
   * - Band registers, SS (ps)
     - 492 to 666
     - 559 to 615
   * - Band registers, FF (ps)
     - not read
     - 341 to 415
   * - Band mean, SS / FF (ps)
     - 579.5 / 361.8
     - 581.1 / 360.4
   * - Partitions against the band's mean, SS (ps)
     - +2 to +31
     - +1 to +34
   * - Port registers (1,502) against the mean, SS (ps)
     - not read
     - -14.4 to +31.0
   * - Port registers against the mean, FF (ps)
     - not read
     - -11.0 to +43.1
   * - Hold endpoints within the margin, start of repair
     - 8,918
     - 8,983
   * - Worst hold / TNS at the start of repair (ps)
     - -145.7 / -127,284
     - -103.9 / -99,124
   * - Hold cells inserted
     - 15,572 (stock clusters, RSZ-0060), 6,974 when stopped
     - 9,817 (9,812 HB4xp67)
   * - Worst hold after repair (ps)
     - -113.6 (stopped)
     - +9.0, no endpoint failing
   * - Worst setup, core clock paths (ps)
     - not read
     - -45.8 (``credit_ok``)
   * - Worst setup, flow's constraints (ps)
     - -499.5
     - -301.4 (``scan_mode`` into ``prdata``)

The flow's global route (``make top-grt``) of this database converged after 10 extra
iterations, 18 minutes in all, with the partitions' pin edges the last to clear. The
tree's and the repair's cells added 3.4% of wirelength against top-p6::

    Total         20511124       4650362           22.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3011116 um
    [INFO GRT-0014] Routed nets: 81548

The stage's repair on global-route parasitics (repair_design over 82,000 nets, then setup
and hold) would not have ended within the time set for this run, so it was stopped
during repair_design. No database of the global route was written, and setup and hold on
global-route parasitics were not read.

What is open
============

Not checked: the clock slew at the tree's pins, the skew and the port registers on routed
parasitics or at sign-off, hold on global-route parasitics, and whether the detailed
router reaches the pins of the HB4xp67 cells, which the platform bars by default. The
balance was set at SS only, so at FF the band spreads over 74 ps and 18 port registers
lie 30 to 43 ps after the mean, over 30 ps but within 5% of the period. A balance at both corners
would take the branches' FF arrivals into the same rounds. The taps leave the latest
partition 34 ps after the band's mean at SS, as in top-c1.


The floor of hold repair is the number of endpoints within the margin, most of them scan
hops between leaves. Reordering each chain along the clock leaves after the tree, or
leaves built from runs of a chain, would leave most hops on one leaf, where the common
clock path removes the derate. The flow's mode leaves ``scan_mode`` free, and its path
into the APB registers reads -302 ps: ``set_max_delay -ignore_clock_latency`` drops the
clock latencies but not the reference register's latency that the input delay counts
from. That path does not exist in sign-off's functional mode, which holds ``scan_mode``
at 0, but the flow's repair spends its effort on it.
