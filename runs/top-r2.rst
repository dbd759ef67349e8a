===================================================
top-r2: taller band, trunk balanced at global route
===================================================

The second route of the top, on the frozen RTL and the views of run bank-r6, in ``build/hlu``
(placement and tree at 6 threads, detailed route at 12). It carries the causes found in runs
top-r1 and top-c3 into one build.

Cause
=====

The detailed route of top-r1 left 16,742 violations after two passes, nearly all in the band
over the partitions' north edges and beside the lookup core. Its global route had been sized by
a count of 2,634 nets across the busiest cut, but the guides of that route crossed the band at
x = 350 um with 3,672 nets in 5,209 segments (M2 2,249, M4 1,951, M6 1,009), since the lookup
core's and the result path's own nets cross it too. Two further findings came from the same
route:

- The M3 and M4 violations between x = 300 and 550 um were four to six times denser within
  0.6 um of the band's M5 straps than elsewhere. Those are the via stacks from the M2 rails up to
  M5, whose M3 and M4 landing pads break the tracks at every rail.
- The far partitions were clocked 109 to 175 ps after the band's mean arrival on global-route
  parasitics, where the tree's hook had balanced them to within 34 ps on placement estimates.

Fixes
=====

- The floorplan script sizes the band at 50% of the M4 and M6 tracks in place of 60%. The band
  grows from 120.42 to 144.72 um and the die to 833.922 x 359.640 um (2.32:1, within the
  floorplan check's 2.25 to 2.75). The band's straps were not changed.
- Global routing keeps back 0.35 of M2, 0.30 of M3, 0.15 of M4 and 0.10 of M5 to M7.
- After the tree, every buffer that drives only tree cells moves to the centre of its loads
  (``top_cts_centre.tcl``), before the leaves are balanced.
- After global routing, ``top_trunk_balance.tcl`` reads each partition's clock pin arrival
  plus the insertion delay of its view on global-route parasitics. It takes delay buffers out of
  the taps of late partitions, delays the band's register tree at its root while a partition is
  still late, and pads the early taps, about 20 ps a buffer.
- Repair on global-route parasitics runs in a session of its own (``top_route_repair.tcl``).

Placement and tree
==================

Placement with the flow's settings left +46.1 ps of setup against the flow's margin of 50 ps.
The tree hook reported::

    clock: before splitting, 567 register leaves, largest span 174.7 um
    clock: after splitting, 599 register leaves, largest span 59.9 um
    clock: 84 upper tree buffers moved to their loads' centre, the farthest by 152.2 um
    clock: 354 delay buffers balance the band to 683.1 ps, registers 690.8 to 753.6 ps slow
    scan: 15 chains of 16870 flops reordered by clock leaf, hops between leaves 10933 before, 2382 after

Hold repair after the tree found 3,465 endpoints and converged to the margin. Setup after the
tree ended at -55.2 ps at the enable of the update buffer's clock gate
(``u_lookup_core/u_update/u_buffer_icg``), as in top-c3.

Global route
============

Global routing converged with no overflow in 20 minutes::

    M2             3333952       1035235           31.05%             0 /  0 /  0
    M4             4307726       1213423           28.17%             0 /  0 /  0
    M6             3271159        586964           17.94%             0 /  0 /  0
    Total         22812118       4757848           20.86%             0 /  0 /  0

At x = 350 um the band now carries 4,634 segments (M2 1,970, M4 1,833, M6 831) in 144.72 um,
32 a micron against 43 in top-r1. The adjustments moved little from M2 to M6.

The trunk balance in the routing hook::

    trunk: before, band registers' mean 717.1 ps slow, partitions from 70.1 to 171.1 ps after it
    trunk: 38 delay buffers taken out of the partition taps
    trunk: register tree root delayed by 3 more buffers
    trunk: 25 delay buffers added in the partition taps
    trunk: after, band registers' mean 758.3 ps slow, partitions from -9.9 to 14.4 ps after it

Repair after global routing
===========================

The repair first ran inside the routing session and stopped at once on
``[ERROR EST-0104] inconsistent parasitics state``, because the trunk balance edits the netlist
outside the resizer. It now loads the saved routes in a session of its own.

The second attempt repaired slew, setup and then hold with the delay cells. Hold repair found
2,380 endpoints, took the total from -71.8 to -2.5 ns in 28 minutes, and stopped with
-105.2 ps left (RSZ-0064). The incremental global route after it then failed with
``[ERROR GRT-0116] Global routing finished with congestion``, and the session ended without a
database. The repair now takes slew and setup only, and hold waits for the ECO stage::

    route repair: before  worst slack max -211.74, min -197.61
    [INFO RSZ-0034] Found 2791 slew violations.
    [INFO RSZ-0038] Inserted 1396 buffers in 1979 nets.
    final | ... |  -27.826 | ... | u_lookup_core/u_update/u_buffer_icg/u_icg/ENA
    route repair: after   worst slack max -27.83, min -197.54
    route repair: 8 pins over their slew limit, 0 over capacitance

Hold on global-route parasitics
===============================

The hold misses come from the band's own tree. On the balanced global route its registers
spread over 262 ps at SS and 223 ps at FF, where the tree's hook had left 63 ps at SS on
placement estimates::

    skew slow: 16731 registers, 760.9 to 1023.2 ps, mean 809.9, 2% 768.6, 98% 931.8
    skew fast: 16731 registers, 401.5 to 624.5 ps, mean 447.9, 2% 407.4, 98% 550.2

The 878 registers later than 900 ps at SS sit on 49 leaves, 867 of them between x = 400 and
700 um and y = 200 and 260 um, in the feeds of partitions 4 to 6 under the lookup core's column. On the
worst hold path, to ``gen_feed[2].u_feed/action_q[11]``, three upper nets of the capture
clock carry 126, 78 and 128 ps at FF, and the launch from the update buffer comes 288 ps
earlier.

Band tree balanced again on global-route parasitics (trial)
===========================================================

After this run the flow balances the band's register tree again in the routing hook, with the
tree hook's own procedure on global-route parasitics, before the trunk (``top_band_balance.tcl``).
It was tried on a copy of this run's balanced global route (``build/band_test``), followed by the
trunk balance, and the repair session then ran on its result (``build/repair_test2``)::

    clock: band registers 16731, 760.9 to 1023.2 ps slow before balancing
    clock: 486 delay buffers balance the band to 931.8 ps, registers 895.9 to 1013.9 ps slow
    trunk: after, band registers' mean 869.0 ps slow, partitions from -9.6 to 7.3 ps after it
    skew slow: 16731 registers, 895.9 to 1013.7 ps, mean 927.9, 2% 907.9, 98% 944.7
    skew fast: 16731 registers, 476.7 to 616.3 ps, mean 500.1, 2% 480.1, 98% 532.7

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global-route parasitics
     - top-r2
     - band balanced again (trial)
   * - Band spread, 2% to 98%, SS / FF (ps)
     - 163.2 / 142.8
     - 36.8 / 52.6
   * - Hold before repair: WNS (ps) / TNS (ns)
     - -197.6 / -71.8
     - -85.3 / -14.4
   * - Hold after repair (ps)
     - not repaired
     - -37.0 (1,338 endpoints found, 22 buffers, no congestion left)
   * - Setup after repair (ps)
     - -27.8
     - -52.5 (two endpoints, the update buffer's clock gate)

The band's insertion grows by about 120 ps at SS. The detailed route of this trial was not run.

Detailed route
==============

The first detailed route with up to 64 passes had 85,334 violations at 80% of its first pass,
against 36,617 at the same point in top-r1, and was stopped. It was run again with two passes
(``TOP_ROUTE_ITERATIONS=1``), as in top-r1, to compare the two and to keep a routed database
with its violations, in 89 minutes at 12 threads and 34 GB::

    [INFO DRT-0199]   Number of violations = 106595.
    [INFO DRT-0199]   Number of violations = 89222.

The taller band and the new global-route settings made detailed routing worse: top-r1 had
58,946 and 16,742 after the same passes. The report lists mostly end-of-line keep-outs, shorts,
metal spacing and end-of-line spacing, on M2 (13,991 of the 41,990 listed; the report keeps at
most 10,000 of each kind), M4 (10,125) and M3 (8,913). Nearly all lie between y = 200 and
240 um, at the north pin edges of partitions 2 to 5 and in the feed strips above them, where
top-r1 spread its violations up to y = 300 um. The M3 and M4 violations still gather at the
band's M5 straps (2,335 within 0.6 um of them between x = 300 and 550 um, against about 600 in
each other 0.6 um step), and 3,162 involve VDD or VSS.

.. image:: hlu_r2_routed.png

The guides of the global route show why the pin edges fill up: the busiest 20 um tiles of M4 and
M6 are the band's lowest, from y = 220 to 240 um and x = 240 to 580 um, where the pair feeds
drop 1,223 nets into each partition's north edge and the key broadcast runs along the band to
every feed. The layer adjustments did not move the band's long nets from M2 to M6, and the
lookup core's region reaches down to the feed strips under the band's centre.

Checks on the global route
==========================

The scan chains, stitched again leaf by leaf after the tree, pass the chain check
(``make top-floorplan-check`` on ``5_1_grt.odb``: 17 checks, none failed) and the shift
simulation (``make scan-flush-top``: 23 chains, none failed, 3,232 shift cycles in 660 s).

Global-route adjustments compared
=================================

The same tree was routed again with top-r1's adjustments (0.25 on M2 and M3, 0.10 on M4 to M7)
and with the band and trunk balanced in the routing hook (``build/grt_old``). Global routing took
931 s in place of 1,217 s, with less wire on M5 to M7 (M5 550,640 against 644,804, M7 105,558
against 141,294). The detailed router's first pass on it, without the repair after global
routing, counted far fewer violations at each step:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - First pass
     - top-r1, band 120.42 um
     - top-r2, adjustments 0.35, 0.30, 0.15
     - top-r2 placement, adjustments 0.25, 0.10
   * - 50% of the die
     - 26,824
     - 75,693
     - 22,170
   * - 80% of the die
     - 36,617
     - 85,334
     - 29,755
   * - End of the first pass
     - 58,946
     - 106,595
     - 47,989

The higher adjustments were therefore the main cause of the worse detailed route, and the flow
returns to 0.25 and 0.10. The taller band gains about a fifth over top-r1 at the same step.

The repair session then ran on that global route, as the flow now has it (``build/grt_old``, 8
threads, 35 minutes). With the band balanced again, hold repair needed 32 buffers, and the last
incremental route reported no congestion::

    route repair: before  worst slack max -87.33, min -72.49
    [INFO RSZ-0046] Found 1423 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    route repair: after   worst slack max -32.24, min -22.13
    route repair: 2 pins over their slew limit, 0 over capacitance

The setup miss is the update buffer's clock-gate enable again, and the hold miss is at
``u_result_path/batch_ok``. These are the flow's figures with its 10 ps hold margin, not sign-off's.
The detailed route of this database has not run.

What is open
============

- Detailed routing to convergence with top-r1's adjustments, the band balanced at global route
  and the repair after it. Further candidates at the pin edges are a channel between the lookup
  core's region and the feed strips for the key broadcast, taller feed strips, and fewer via
  stacks under the band's M5 straps.
- A full route with the band balanced again at global route.
- The clock gate enable of the update buffer misses setup by 27.8 ps at global route.
- Not run on this layout: the final stage, GDS, the ECO stage, sign-off and the project's flat
  timing.
