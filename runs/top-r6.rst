===================================================================
top-r6: the top rebuilt with spare cells and derated SRAM checks
===================================================================

The top was rebuilt from synthesis (``make top-synth`` to ``make top-grt``) in the clone of run
bank-r10, against that partition's views, at commit b35a0eb, with six threads a step. The flow
differs from run top-r5's in the SRAM checks' derate, the spare cells in the lookup core, the
clock guides that the repair's full route keeps (commit f25910a) and the trunk balance's routes
held to M6 and M7 (commit 597e1da). The partition that was signed off afterwards (bank-r11)
differs from bank-r10 only in the cells of its response outputs; its register latency is within
0.2 ps of bank-r10's.

Synthesis to tree
=================

Synthesis gave 57,799 cells, the eight partitions among them, the count of top-r5, and no
instance of the assertions' reset flag. A first start with the spare clusters fixed and a hard
blockage beside each, as in the partition, stopped in global placement::

    spares: lookup_spare 810 cells in 81 clusters over 91.0 x 38.2 um
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The lookup core is a placement region, and the placer reported the same 427.7 um2 of fixed area
in every region. With the clusters placed but not fixed and added to the region's group, and no
blockages (commit b35a0eb), a trial global placement of the same floorplan converged (overflow
0.099 after 459 iterations), and the run went on. Placement's repair and the feed repeaters
read as in top-r5::

    [INFO RSZ-0034] Found 7318 slew violations.
    [INFO RSZ-0038] Inserted 13317 buffers in 7244 nets.
    feed repeaters moved to the middle of their span: 4116
    worst slack max 49.06

On the placed database the floorplan check passes its 19 items::

    pass spare_cells: 810 spare cells, 1.12% of 72604 logic cells, at least 0.75%
    pass spare_placement: 810 in the lookup core's middle 90% 374.22 to 459.27 um:
    spare room: 0.0 um2 beside the spares, 0.0% of it taken by other logic cells

The tree stage (11 minutes) balanced the trunk within 19.4 ps at SS, and its repair ended on the
paths of top-r5::

    trunk: balanced, band registers' mean 634.8 ps slow and 398.8 ps fast, worst partition lead 19.4 ps
    repair_timing -setup  final  WNS -61.553  (u_lookup_core/u_update/u_buffer_icg/u_icg/ENA)
    repair_timing -hold   final  WNS -14.761  (u_result_path/in_flight[2]$_SDFFE_PP0P_/D)

Global route
============

The global route ended without overflow (GRT-0101 ran extra iterations). On its parasitics the
band spread from 677.6 to 856.0 ps at SS and was balanced with 317 delay buffers; the trunk,
routed again on M6 and M7, then met the band within -0.9 to +22.5 ps at both corners::

    clock: 317 delay buffers balance the band to 809.9 ps, registers 784.2 to 846.3 ps slow
    trunk: before, band registers' mean 752.6 ps slow and 479.7 ps fast, worst partition lead 129.4 ps
    trunk: 12 delay buffers added in early partitions' taps
    trunk: after, band registers' mean 752.6 ps slow and 479.7 ps fast, worst partition lead 22.5 ps

The repair session then read and left::

    route repair: before   worst slack max -58.53, min -40.30
    clock guides: 2603 clock nets kept, 0 without guides left to the route
    route repair: after    worst slack max -79.03, min -97.72
    route repair: 99 pins over their slew limit, 0 over capacitance

The band kept its balance through the repair's full route (784.2 to 846.3 ps before the second
balance, against 793 to 1,106 ps in make-signoff-2, where the clock nets were routed again).
The second balance took 551 delay buffers to a target of 818.1 ps (registers 784.5 to 869.7
ps), and the trunk ended within 19.6 ps::

    clock: 551 delay buffers balance the band to 818.1 ps, registers 784.5 to 869.7 ps slow
    trunk: after, band registers' mean 765.1 ps slow and 488.9 ps fast, worst partition lead 19.6 ps

The touch-up session repaired once more on the global-route parasitics::

    route touch-up: before   worst slack max -104.35, min -35.61
    route touch-up: 95 pins over their slew limit
    repair_timing -setup   final  WNS -133.553  TNS -1477.5 on 21 endpoints  (u_lookup_core/u_update/u_buffer_icg/u_icg/ENA)
    repair_timing -hold    final  WNS -7.532  (gen_lane[1].u_lane_front/key_q[68]$_DFF_P_/D)
    route touch-up: after, 862 cells added

The worst setup path is the one that the tree stage's repair left at -61.6 ps: the enable of the
update buffer's clock gate. It read -104.4 ps at the start of this session and -133.6 ps at the
end of its setup repair, which did not reach it; on earlier layouts the ECO stages closed it. A session on the stage's database (global-route parasitics, SS) shows why. The path starts
at the port ``upd_valid``, whose budget (500 ps) counts from the band's mean clock arrival,
here the clock pin of ``u_update/wr_key[103]`` at 835.1 ps, and reaches the gate's enable
through the input buffer, two ``BUFx16f`` wire repeaters (39.9 and 97.2 ps), a NAND, an
inverter and the gate's OR, 240.7 ps in all. The gate itself is clocked at 574.5 ps, 261 ps
before the mean, because the registers behind it sit two buffer levels and 152 ps below its
output, so the check (setup 39.5 ps, uncertainty 30 ps) leaves the port 169.9 ps for a path
that needs 240.7::

    1335.1 v input external delay (reference u_update/wr_key[103]$_DFF_P_/CLK at 835.1)
    1575.8 v u_lookup_core/u_update/u_buffer_icg/u_icg/ENA
    1574.5 ^ u_lookup_core/u_update/u_buffer_icg/u_icg/CLK
    1505.0   data required time

Repair of the data path cannot close the 70.8 ps; the gate's clock must come later, with fewer
buffers below it and more above it, as the first ECO stage did for the lane fronts.

The last session routes every net again while the clock nets keep their guides::

    clock guides: 2837 clock nets kept, 0 without guides left to the route

The full route ended without overflow (20 minutes, 30 extra iterations allowed)::

    Total         24050411       4758906           19.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2930670 um

The restore's own report was lost to a logger error ("argument not found"): its list of moved
nets carried Tcl braces, which the logger reads as placeholders (mended in the report at the
commit after this run). Compared with the touch-up's database, 2,836 of the 2,837 clock nets
kept their guides and one was routed anew. The stage ended at 00:48 UTC, 2 h 18 min after it
began. The detailed route (``make top-route``, twelve threads) started at 01:00 UTC.

The detailed route's passes, at twelve threads, counted::

    first pass      48,743 violations   (ended 01:33 UTC)
    second pass     13,415              (ended 02:15 UTC)
    third pass      11,702              (ended 02:35 UTC)

At that rate it would not converge within the session, and it had not ended when this record
was written; no routed database of top-r6 was read.

A separate session on the stage's final database (global-route parasitics) read::

    u_result_path/pipeline_empty$_SDFFE_PP1P_/D              -127.3 (VIOLATED)
    u_result_path/in_flight[1]$_SDFFE_PP0P_/D                 -84.5 (VIOLATED)
    u_result_path/in_flight[0]$_SDFFE_PP0P_/D                 -83.0 (VIOLATED)
    u_lookup_core/u_update/u_buffer_icg/u_icg/ENA             -70.8 (VIOLATED)
    u_result_path/in_flight[2]$_SDFFE_PP0P_/D                 -61.0 (VIOLATED)
    u_lookup_core/g_bank[6].u_arbiter/row_q[4]$_DFF_P_/D      -32.0 (VIOLATED)
    setup violators: 31 (TNS -846.4 ps), hold violators: 79 (worst -16.3 ps at
    gen_feed[2].u_feed/key_q[666])

The last full route moved the worst setup path from the clock gate's enable to the result
path's in-flight count, which had stood behind the clock gate's enable after the touch-up.

=====================================  ===============  ===============
figure                                 top-r5           top-r6
=====================================  ===============  ===============
placed worst slack (flow)              +46.65 ps        +49.06 ps
trunk's worst lead after the balance   58.1 ps          22.5 ps
route repair, before: setup / hold     -135.3 / -48.6   -58.5 / -40.3
end of the global-route stage          not reached      -127.3 / -16.3
=====================================  ===============  ===============
