=====================================================
make-signoff-2: make signoff from a clean checkout
=====================================================

``make signoff JOBS=8`` in a fresh clone with its own empty ``build/``, run with the machine to
itself apart from the trials of run top-c4. It follows run make-signoff-1, which stopped in the
top's global route. The flow changed while it ran; each start below names its commit, and the
stages are kept by content, so that a start reuses what an earlier one built from the same
inputs.

First starts
============

- Commit e5993c0, then 1a86b80 and ea527f4: stopped by hand within minutes to take in the
  binary trunk and the partition views' slew limit; the first stop also cut the partition's
  global route.
- Commit ea527f4 to 8470494 (the clone's checkout was brought forward between stages, while its
  steps were held): the partition was rebuilt from synthesis to GDS and views, its register
  latency written and its views limited (20:12 to 20:34 UTC)::

      corner slow registers 1209 mean_ps 199.33 min_ps 184.04 max_ps 226.00
      corner fast registers 1209 mean_ps 128.24 min_ps 116.01 max_ps 151.06
      corner typical registers 1209 mean_ps 153.68 min_ps 140.48 max_ps 175.95
      views limits: slow, 1069 input pins limited to 320 ps

  The top was synthesized, floorplanned and placed against those views. The placement's repair
  now sees the partition input pins::

      repair_design -verbose -slew_margin 15
      [INFO RSZ-0034] Found 7313 slew violations.
      [INFO RSZ-0039] Resized 6108 instances.
      [INFO RSZ-0038] Inserted 13254 buffers in 7174 nets.
      Design area 172879 um^2 58% utilization.

  The placed top has 72,624 standard cells, taps aside, 18,360 of them buffers and 13,496 um2 of
  cell area, against 68,539, 14,275 and 12,900 um2 in the placement of top-r2 that top-e5 came
  from. The tree stage (commit 3486e5a) balanced the band and built the binary trunk::

      clock: band registers 16731, 492.0 to 821.5 ps slow before balancing
      clock: 575 delay buffers balance the band to 665.7 ps, registers 893.9 to 963.9 ps slow
      trunk: common point changed by 17 delay buffers, register tree root delayed by 0
      trunk: balanced, band registers' mean 893.1 ps slow and 543.5 ps fast, worst partition lead 4.7 ps

  The band's balance had overshot its target by 228 ps: a branch already later than the target
  gave the others a negative base, so they were padded to it, and its four rounds ratcheted up.
  Its repair after the tree left setup at -85.6 ps (the update buffer's clock-gate enable) and
  hold at -40.6 ps on 4 endpoints (RSZ-0064). The global route had started when the start was
  stopped to fix the balance (commit 0babe8a).

Last start
==========

Commit 0babe8a from 22:58 UTC. The partition was rebuilt from synthesis once more (22:58 to
23:20); its views, register latency and limits came out with the same content as before, so the
top's synthesis, floorplan and placement were taken over by their stage notes and not run
again. The tree stage ran afresh with the clamped band balance::

    clock: band registers 16731, 492.0 to 821.5 ps slow before balancing
    clock: 250 delay buffers balance the band to 665.7 ps, registers 629.0 to 820.0 ps slow
    trunk: built, band registers' mean 617.6 ps slow and 387.1 ps fast, worst partition lead 15.2 ps
    trunk: common point changed by 0 delay buffers, register tree root delayed by 0
    trunk: balanced, band registers' mean 618.3 ps slow and 387.6 ps fast, worst partition lead 13.3 ps

The band's registers now end from 37 ps before to 154 ps after the target, where the unclamped balance had put
all of them 228 to 298 ps after it: the branches later than the target stay where the tree put
them, up to 820 ps. The repair after the tree left setup at -55.4 ps (the update buffer's
clock-gate enable, -85.6 ps in the first start) and hold at -17.1 ps on 2 endpoints (a
synchroniser's scan input; -40.6 ps on 4 in the first start). The top's global route started at
23:38 and was in its 17th overflow iteration after 35 minutes, where the global route of
top-r2's placement had needed 9, when it was stopped to take in the trunk's route on M6-M7
(commit 47ab8b6).

From 00:14 UTC the clone runs ``make top-route`` at commit 47ab8b6, without the partition's
steps, whose results are current; the tree stage runs again, since the trunk's shared script
changed. ``make signoff`` is to be run again in the same clone once the top's stages are built,
reusing every stage whose inputs are unchanged. The summary and the later figures are added here
then.

That global route ended at 01:51 UTC, after all 30 overflow iterations, with congestion left,
and ``make top-route`` stopped there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3963263       1106127           27.91%             2 /  0 / 41
    M3             5073174       1206445           23.78%             0 /  2 / 35
    M4             4323141       1238042           28.64%             2 /  0 / 65
    M5             4206541        679863           16.16%             1 /  1 / 23
    M6             3267909        519982           15.91%             2 /  1 / 57
    M7             3039210        163085            5.37%             0 /  2 / 35
    Total         23873238       4913544           20.58%             7 /  6 / 256
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow is local (at most two tracks on any edge, 256 in all, at 20.6% of the resources
used): the placement against the limited views, with 4,085 more cells than top-r2's, is not
globally routable with the present settings.

Cause and fix
=============

The congestion report puts 219 of its 222 marked cells in one patch, x 500 to 550 um and y 214
to 240 um, over the channel between partitions 4 and 5 and just above their pin edges. Cell area
in 5 by 2 um bins there reads 90 to 100% in the four rows above the edge in both the clone's
tree database and top-r2's; the clone has another 4 um of rows at 70 to 97% east of x 470. In
the feed strip of pair 2 the clone holds 8,789 buffers named ``wire*`` by the placement's repair,
against 4,712 in top-r2's. A feed net of the clone shows why::

    feed_key[2008]: gen_feed[2].u_feed/_1936_/Y INVx2 (553.9, 224.1)   driver
    feed_key[2008]: gen_bank[5].u_bank/key_lane[216]                    near pin
    feed_key[2008]: wire9447/A BUFx6f (517.7, 225.2)                    repeater
      net9446:      gen_bank[4].u_bank/key_lane[216]                    far pin

The repair splits each far branch where it leaves the driver's side, at the channel's mouth, so
about a thousand repeaters a pair and their pins gather in a few square microns that every feed
net of the pair crosses anyway. A trial on the clone's tree database moved each repeater that
drives a single partition pin from a feed register to the middle of its own span (x halfway
between driver and pin, same row), legalised, and ran the global route with 8 overflow
iterations beside the same route of the unchanged database:

.. list-table::
   :header-rows: 1

   * - Tree database
     - Repeaters moved
     - Overflow after 8 iterations
     - Wirelength (um)
   * - as built
     - 0
     - 869
     - 3,009,549
   * - repeaters in the middle of their span
     - 4,058
     - 37
     - 2,972,796

The move went into the placement's repair hook (commit ba685f6), and the clone ran ``make
top-grt`` from the placement again. Its global route ended with no overflow after 11 of its 30
overflow iterations (920 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3963263       1067439           26.93%             0 /  0 /  0
    M4             4323141       1159943           26.83%             0 /  0 /  0
    M6             3267909        624858           19.12%             0 /  0 /  0
    Total         23873238       4770032           19.98%             0 /  0 /  0


The rest of the global-route stage ran to its end (04:59 UTC), and its timing is far from met, so
the top was not routed in detail. Each step's worst slack in the flow's timer, with the band's
balance and the trunk's leads from its reports::

    global route, band balanced   band 656.1 to 925.4 ps slow, 463 delay buffers, target 810.6 ps
                                  trunk on M6-M7: leads 120 to 144 ps, then -29.8 to +58.1 ps
                                  setup -135.3 ps, hold -48.6 ps
    repair                        setup -49.0 ps, hold -14.9 ps (1,845 hold endpoints found)
    band balanced again           band 793.1 to 1106.2 ps slow, 992 delay buffers, target 971.9 ps
                                  setup -178.8 ps, hold -206.3 ps
    last repair                   setup -92.0 ps (u_update's clock gate enable),
                                  hold -174.1 ps (2,294 endpoints found; a synchroniser's scan input)

The band's balance takes its target at the latest 2% of the band's registers, so each balance
pads the rest of the band up to a late edge that the previous one and the repair in between have
moved out: the band's mean went from 618 ps after the tree to 751 ps and 897 ps (slow corner),
and the second balance broke hold on 2,294 endpoints that the last repair could not mend. On the
placement of top-r2 the same steps had ended near timing (run top-r4). The target, and whether
the second balance is needed at all, have to be settled before the rebuilt top is routed; ``make
signoff`` has not been run to its end at this commit.
