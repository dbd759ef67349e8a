=====================================================
top-r1: global route of top-c2 without the flow's repair
=====================================================

The first route of the top, from the clock tree of run top-c2 (``build/hlu``), with the flow's
repair after global routing skipped (``SKIP_INCREMENTAL_REPAIR = 1``), since that repair had
run for over 8 minutes per 16,000 of the 82,000 nets in the stage before. Global routing
converged with no overflow in 25 minutes::

    Total         20511124       4650362           22.67%             0 /  0 /  0
    5_1_grt                         1506           5160 a43606bd1e7b611629a3

Timing on global-route parasitics
=================================

The database was read with the functional constraints as sign-off reads them, with the tree
built (``::clock_tree_built``) and propagated clocks, at both corners::

    SUMMARY setup -102.1 hold -162.2 slew 4650 cap 138

Two causes stood out.

- The tree had been built and balanced with clock wires estimated on M5
  (``set_wire_rc -clock -layer M5``), but global routing put leaf and tap nets on M2 and M3.
  Seventeen leaves of the register tree span over 100 um of half-perimeter, since the
  builder leaves a few sinks outside its 50 um clusters. One of them,
  ``clknet_leaf_287_clk_regs``, serves 13 registers of ``gen_feed[0]`` at x = 160 um and
  seven of ``gen_feed[1]`` at x = 305 um. Its far register saw 157 ps of wire delay and a
  473 ps clock slew, 247 ps later than its neighbour on the next leaf, so the scan hop
  between them failed hold by 162 ps at FF::

      clknet_leaf_287_clk_regs (net)
                 472.9  157.4  607.6 ^ gen_feed[0].u_feed/key_q[590]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -162.2   slack (VIOLATED)

- Long data nets took the same low layers. The worst setup path, from the update port's
  ``wr_action[27]`` to ``gen_feed[0]``, crossed three repeaters with 120 to 270 ps of wire
  delay each and a 297 ps slew at its end (-102.1 ps). 4,650 pins were over their slew
  limit, where the placement estimates had shown few.

Detailed routing
================

Detailed routing was started on this database to see the router's behaviour at the top. The
first attempt was killed by the system 23 minutes in, with 20.6 GB in use, while two trial runs
of about 10 GB each ran beside it; the machine's 47 GB hold one routing of the top and little
else. The second, at 12 threads and alone, had 58,946 violations after its first pass (52
minutes) and was still in its second pass an hour later, so it was stopped. The third ran two
passes only (``TOP_ROUTE_ITERATIONS=1``, antenna repair skipped) to give a routed database with
its violations left in, in 91 minutes and 31.5 GB::

    [INFO DRT-0199]   Number of violations = 58946.
    [INFO DRT-0199]   Number of violations = 16742.
    5_2_route                       5463          31533 9dfbb9aa8f4ff18b5728

The violations left are end-of-line keep-outs (7,021), metal spacing (3,140), shorts (2,619),
end-of-line spacing (1,638) and cut spacing (1,023), on M2 (5,343), M3 (4,851) and M4 (4,568).
Nearly all lie between y = 200 and 300 um, in the band over the partitions' north edges, where
the partitions' pins are reached and the feed registers sit. Several shorts join feed nets to
VSS on M4 at the partitions' edge.

.. image:: hlu_routed.png

The picture is the top after the two passes (``flow/scripts/top_image.tcl`` on ``6_final.odb``):
the wiring of the band spreads from the request and result pins at the middle of the north edge
to every partition's pins along the band's south side.

Changes for the next route
==========================

- The flow's repair after global routing runs again, with a slew margin of 15% for every
  repair (``SLEW_MARGIN``), as the partition needed.
- Only one detailed route of the top runs at a time.
- Clock nets were first set to M4 to M7 for global routing. That changed nothing: the router
  keeps that range, which the platform already sets, for clock nets that drive no register, and
  routes every leaf net on the signal layers (run top-c3 read the guides). The setting was taken
  out again. Short leaves are the remedy, and run top-c3 bounds them.

Global route with the flow's repair (stopped)
=============================================

The same clock tree was routed again (``build/hlu_c3``) with the clock-layer setting and the
flow's repair after global routing, at a slew margin of 15%. Repair of slew took 52 minutes::

    [INFO RSZ-0034] Found 5490 slew violations.
    [INFO RSZ-0039] Resized 3185 instances.
    [INFO RSZ-0038] Inserted 2573 buffers in 2898 nets.

Setup repair left 93 of 269 endpoints failing. Its worst, at -332 ps, is the enable of the
configuration copy's clock gate, reached from ``scan_mode``, which the clock tree's copy of the
constraints still leaves free in the flow (sign-off holds it). Hold repair then found 4,897
endpoints with the same worst one as before, the far register of ``clknet_leaf_287_clk_regs``
at -160 ps. In 15 minutes and 140 passes it took total hold slack only from -93.1 to -86.1 ns,
without the delay cells, which the flow keeps out of repair. The run was stopped there, since
hold at global route is set by the tree's long leaves, which repair cannot reach.

ECO stage on the partition's routed database
============================================

The scripted ECO stage for the routed top (``make top-eco``: ``flow/scripts/top_eco_extract.tcl``,
then ``flow/scripts/top_eco.tcl``, then the extraction again) was first run on a copy of the
partition's routed database of run bank-r6 (``5_route.odb``), with the partition's
configuration, 3 threads and a slew margin of 15%. Repair added three slew buffers and one hold
buffer; 19,633 cells stayed locked through legalisation, and eight nets were routed again.

With ``extract_parasitics`` run in the same session as the router, the router's first pass
climbed to 811,510 violations over the whole partition, and the session ended on broken wires
(``checkConnectivity break``, then a segmentation fault). With the parasitics written by a
session of their own and read as SPEF, the first pass ended with 242 violations, and the router
converged to none in its fourth pass::

    before: setup 7.4 ps, hold 4.7 ps, 0 pins over their slew limit
    [INFO DRT-0199]   Number of violations = 242.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 0.
    5_route.odb: setup 7.5 ps, hold 5.2 ps, 0 pins over their slew limit

The stage took 34 minutes for four cells, while other runs shared the machine, since the
router's passes visit the whole block. It has not yet run on the top.
