==================================================
top-c3: register leaves bounded, clock route layers
==================================================

The third clock tree of the top, built with the flow's ``do-cts`` on the placed top of the
frozen RTL (``build/top_c3``, 3 threads), with the flow's settings and hooks of top-c2 and two
changes in the post-tree hook: long register leaves are split, and the scan chains are stitched
again along the leaves. The second change ran in a copy of its own (``build/top_c3/scan_run``).
Note that top-c2 was built on the placement of top-p6, so the runs share their scripts but not
their placement.

Cause
=====

In the global route of top-r1 the worst hold path ended at a register on a leaf that served 13
registers of ``gen_feed[0]`` at x = 160 um and seven of ``gen_feed[1]`` at x = 305 um. The
builder leaves a few sinks outside its 50 um clusters, and the far registers of such a leaf are
clocked late once the leaf is routed. On the placed top of the frozen RTL, 25 of the builder's
626 register leaves spanned more than 60 um of half-perimeter, and the widest 235.5 um.

Fix
===

``top_cts_leaves.tcl`` runs first in the post-tree hook, before the balancing. A leaf whose
registers span more than 60 um is cut at the widest gap along its longer side until every group
spans at most 50 um. The leaf's driver moves to the centre of the largest group, and every other
group gets a copy of the driver at its own centre, with the same inputs, so the groups stay at the
leaf's depth and the balancing sees them as ordinary leaves::

    clock: before splitting, 626 register leaves, largest span 235.5 um; up to 20/40/60/80/100/150 um and over: 523/54/24/8/8/6/3
    clock: 25 register leaves over 60.0 um split, 37 driver copies added
    clock: after splitting, 663 register leaves, largest span 59.2 um; up to 20/40/60/80/100/150 um and over: 561/73/29/0/0/0/0
    clock: band registers 16731, 423.6 to 596.3 ps slow before balancing
    clock: 454 delay buffers balance the band to 575.4 ps, registers 555.8 to 600.0 ps slow

The same count on the saved database of top-c2 gave 637 leaves, 27 of them over 60 um and 12
over 100 um, the widest 187.9 um.

Hold repair after the tree converged to the margin::

    [INFO RSZ-0046] Found 8702 endpoints with hold violations.
        final |       4 |    4530 |            0 |    +0.6% |  10.004 |   0.000 | gen_feed[3].u_feed/write_key_q[94]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4530 hold buffers.

The count that the repair reports is not the number of cells. The saved database holds 9,864
HB4xp67 cells (9,448 named as hold buffers), against 10,254 in the kept database of top-c2.
The stage took 40 minutes at 3 threads, of which 15.5 went to setup repair and 10.5 to hold
repair.

Scan chains reordered along the leaves
======================================

The chains are stitched by location at global placement, before the tree exists, so a chain
hops between leaves at most of its flops, and each such hop needs hold delay for the derates on
the clock paths that the two registers do not share. ``top_scan_reorder.tcl`` runs after the
balancing and stitches each chain again with its own flops and ports. It walks the chain back
from its ``scan_out`` port, keeps each synchroniser's two stages together, and visits the leaves
along the placed stitch's path by their centres (east along the lower half of the chain's strip,
west along the upper half), one leaf at a time. The placed stitch's first and last flops keep the
ends next to the scan pins, and buffers left without loads on the old hops are removed. A check
walks every chain again and fails the stage if a chain lost or gained a flop::

    scan: 15 chains of 16870 flops reordered by clock leaf, hops between leaves 11163 before, 2385 after
    scan: chain ends moved by up to 0.0 um, hops 35136 um in all before, 55707 um after, longest 192.9 um before, 192.9 um after

Two earlier orders failed in setup repair and were stopped. A nearest-neighbour tour of the leaves
left chain ends far from their ports (``scan_out[0]`` at -232 ps). Ordering the leaves by their
mean position in the old chain sent a chain back and forth along its strip whenever a leaf held
flops of both halves (scan inputs at up to -679 ps).

With the chains reordered, the endpoints within the hold margin at the start of repair fell from
8,702 to 2,785, and hold repair took 85 seconds in place of 630::

    [INFO RSZ-0046] Found 2785 endpoints with hold violations.
        final |       4 |    1128 |            0 |    +0.2% |  10.001 |   0.000 | u_lookup_core/g_lane[4].u_queue/row_a[7]$_DFF_P_/D

The saved database holds 3,951 HB4xp67 cells, against 9,864 without the reorder. The longer scan
wiring left 29 pins over their slew limit at placement, where the tree without the reorder had
none. This run (``build/top_c3/scan_run``) took 26 minutes at 3 threads. Its global route, run
as for the tree without the reorder, converged with no overflow in 16.7 minutes. Hold at FF on
global-route parasitics still fails on the feeds' key registers (-156.6 ps at
``gen_feed[1].u_feed/key_q[511]``, 4,489 endpoints), as without the reorder, since the reorder
takes out hold need at placement but not the clock arrivals that move at global route.

Clock layers at global route
============================

``set_routing_layers -clock M4-M7`` in ``top_route_layers.tcl`` changes nothing. The platform's
global-route script already sets the clock range to M4-M7 at the floorplan, and the database
after the tree holds it (``signal 2-7 clock 4-7``). The global router applies the clock range only
to clock nets that reach no register clock pin (``isNonLeafClock`` in ``getNetLayerRange``, since
the change that introduced clock layer ranges, OpenROAD pull request 1001). Every net into a
register's clock pin is routed on the signal range, and this build has no command for a layer
range of its own on a net. The placement estimate uses the same test, so ``set_wire_rc -clock``
applies to the upper nets of the tree, and the leaves are estimated with the signal layers'
values, as they are routed.

Global routing of the new tree (``global_route`` with the route-layer hook and no repair, in a
session of its own) converged in 24.5 minutes with no overflow, 3,026,941 um and 83,103 nets. The
guide boxes of the clock nets by layer confirm the rule:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11 11

   * - Clock nets
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 1,502 nets into register clock pins
     - 18,342
     - 30,055
     - 12,763
     - 909
     - 10
     - 3
     - 0
   * - 1,056 upper nets
     - 3,362
     - 3,556
     - 3,424
     - 6,450
     - 2,810
     - 226
     - 16

The upper nets' boxes on M1 to M3 are the stacks down to the pins of the tree's buffers.

With the leaves bounded, the endpoint of top-r1 reads +16.6 ps of hold at FF on global-route
parasitics, where it read -162.2 ps. Hold now fails on upper nets that take a detour. The worst,
``clknet_5_18_0_clk_regs``, is driven from x = 691 um and feeds nine leaf buffers at x = 512 to
571 um, 2 to 15 um above the partitions' north edge. Its route climbs to y = 267 um on M4 and M5
and comes back down, so its wire capacitance rose from 34.1 fF in the placement estimate to
70.8 fF, and its seven leaves of ``gen_feed[2]`` were clocked about 200 ps later at FF than at
placement::

    clkbuf_5_18_0_clk_regs/Y (BUFx24_ASAP7_75t_L)         349.1
    clkbuf_leaf_149_clk_regs/Y (BUFx24_ASAP7_75t_L)  304.3  653.5
    gen_feed[2].u_feed/key_q[331]$_DFF_P_/D              -173.1   slack (VIOLATED)

Of the 1,502 leaf drivers, 1,133 moved by less than 25 ps from placement to global route at FF,
165 by 25 to 50 ps, 170 by 50 to 100 ps and 34 by 100 to 200 ps. Four of the tree's 360 upper
nets have their driver more than 60 um from the centre of their loads, this one by 136 um.

Results
=======

Timing is read with the functional constraints as sign-off reads them (``SIGNOFF_MODE = func``),
the tree built and clocks propagated. Setup is the worst at SS and hold the worst at FF. TNS is
summed over endpoints at their worst corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-c2 / top-r1
     - top-c3, leaves split
     - top-c3, chains reordered
   * - Register leaves over 60 um / over 100 um
     - 27 / 12 (kept database)
     - 0 / 0 (25 / 9 before splitting)
     - 0 / 0
   * - Hold endpoints within the margin, start of repair
     - 8,983
     - 8,702
     - 2,785
   * - Worst hold / TNS at the start of repair (ps)
     - -103.9 / -99,124
     - -89.0 / -92,621
     - -89.0 / -71,200
   * - HB delay cells in the saved database
     - 10,254
     - 9,864
     - 3,951
   * - Worst setup after repair, flow's constraints (ps)
     - -301.4 (``scan_mode``)
     - -46.9 (``u_buffer_icg`` enable)
     - -46.9 (``u_buffer_icg`` enable)
   * - Placement parasitics: setup WNS / TNS (ps)
     - not read
     - -50.1 / -82.1 (12 endpoints)
     - -50.1 / -83.3 (11 endpoints)
   * - Placement parasitics: hold WNS / TNS (ps)
     - not read
     - +9.9 / 0
     - +10.0 / 0
   * - Global route: setup WNS / TNS (ps)
     - -102.1 / not read
     - -87.4 / -1,517.5 (60 endpoints)
     - -80.1 / -460.6 (16 endpoints)
   * - Global route: hold WNS / TNS (ps)
     - -162.2 / not read
     - -173.1 / -156,112 (4,971 endpoints)
     - -156.6 / -165,680 (4,489 endpoints)
   * - Global route: pins over slew / capacitance limit
     - 4,650 / 138
     - 1,736 / 0
     - 1,713 / 0
   * - Clock tree stage / global route (minutes)
     - 16 at 6 threads / 25
     - 40 at 3 threads / 24.5
     - 26 at 3 threads / 16.7

What is open
============

The leaves are bounded, but the upper nets of the tree lose their placement estimate at global
route where M4 and M5 are crowded along the partitions' north edge. Hold at global route is now
set by a few such nets and not by the leaves. Placing each upper buffer at the centre of its loads
before the balancing (four nets lie more than 60 um off), and reading the upper nets' arrivals on
global-route parasitics before hold repair, are the next steps. The line ``set_routing_layers
-clock M4-M7`` in the route-layer hook repeats the platform's setting and can be dropped.

Not run: the flow's repair at global route, detailed routing, and sign-off. The scan shift
simulation was not run on the reordered chains. The clock slew at the tree's pins, the partitions'
offsets at FF and the setup repair's run time (15.5 minutes, against about one minute in top-c2,
with the update buffer's clock-gate enable as the worst path throughout) were not looked into.
