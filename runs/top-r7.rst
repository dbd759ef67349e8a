=====================================================================
top-r7: top-r6 continued: clock gate and setup fix, detailed route
=====================================================================

Run top-r7 continues top-r6 from its global-route database, in a clone of commit e101868 with the
partition views of bank-r11 in ``build/hlu_bank/views`` (top-r6 was floorplanned and placed on those
of bank-r10, whose register latency is within 0.2 ps and whose pins are the same). Three sessions ran
on that database, each by the ORFS ``run`` target with six threads, as ``make do-top-grt`` runs
them since commit c2c21db: the clock-gate session, the setup fix and the partition obstructions. The
detailed route, fill, final report and GDS then ran by the commands of ``make do-top-route`` and
``make do-top-final``, without the ECO stages between them. The run did not start from a clean
checkout, and ``make`` has not rebuilt this layout.

The three scripts that ran were lost with the clone before they were committed. The versions in
commit c2c21db were written again from this run's logs; see "The scripts written again" below.

Clock gate (``5_1_grt_gates``)
==============================

The one gate whose enable missed setup on top-r6's final database took its SLVT twin and one AO21
for the enable::

    route gates: before: setup -127.3 ps, hold -16.3 ps, 66 pins over their slew limit
    clock gate u_lookup_core/u_update/u_buffer_icg/u_icg: ICGx1_ASAP7_75t_SL, enable from one AO21, slack -70.8 ps before, -1.7 ps after

Setup fix (``5_1_grt_fix``)
===========================

The session found 22 buffers on failing paths and removed 13 of them, each where the setup slack
through it was negative and its hold slack less its own fast delay stayed at -15 ps or more::

    route fix: before: setup -120.9 ps, hold -16.3 ps, 66 pins over their slew limit
    unbuffer u_result_path/hold23508 HB4xp67_ASAP7_75t_R: setup -120.9 ps, hold 54.6 ps less 55.9 ps, removed
    unbuffer u_lookup_core/u_update/rebuffer20905 BUFx4f_ASAP7_75t_SL: setup -48.0 ps, hold 84.9 ps less 8.8 ps, removed
    unbuffer hold16896 HB4xp67_ASAP7_75t_R: setup -120.9 ps, hold 20.7 ps less 36.2 ps, kept
    route fix: 13 buffers removed

The resizer then inserted 313 slew buffers in 212 nets, and its setup and hold repairs left::

    repair_timing -setup  final  WNS -88.371  (u_lookup_core/u_update/u_buffer_icg/u_icg/ENA)
    route fix: after repair, before routing: setup -88.4 ps, hold -8.0 ps, 1 pins over their slew limit

Legalisation moved no cell more than 4.7 um. The full route kept the guides of all 2,837 clock nets
and ended without overflow in 20 min 47 s::

    Total         24050411       4758364           19.78%             0 /  0 /  0
    clock guides: 82394 guide boxes restored on 2837 clock nets; 0 nets whose pins moved out of their guides keep the new route
    route fix: after the full route: setup -37.4 ps, hold -154.7 ps, 47 pins over their slew limit

A session of its own on the stage's final database (global-route parasitics, flow SDC) read setup
-30.3 ps on 26 endpoints (TNS -218.6 ps), worst on a pair feed's action register, and hold -12.0
ps on 83 endpoints, worst at ``u_result_path/in_flight[2]``; the fix session's own hold figure
(-154.7 ps) was not seen there. Against top-r6's -127.3 ps on 31 endpoints and -16.3 ps on 79, the
clock gate's enable and the result path's in-flight count no longer fail.

Partition obstructions (``5_1_grt_views_obstruction``)
======================================================

bank-r11's LEF blocks M1 to M6 96 nm further east than bank-r10's, which the database's partition
master came from. The session added the LEF's six routing-layer rectangles over each of the eight
partitions as the top's own obstructions::

    views obstruction: gen_bank\[0\].u_bank R0 at 1296 1080
    views obstruction: 48 obstructions added

Detailed route and final
========================

The detailed router (twelve threads) ran from 05:34 to 07:39 UTC, 2 h 4 min 50 s at a peak of
33.5 GB, and converged in nine passes::

    violations after each pass: 48,158  13,431  11,775  814  128  38  26  26  0

The final report (``6_finish.rpt``, slow and fast corners) read::

    wns max -84.48    tns max -4404.19
    setup violation count 202, hold violation count 794
    max slew violation count 548, max cap violation count 0

The layout picture is ``runs/hlu_r7_routed.png``. The hand-off (``make do-top-handoff``'s commands)
ran on this database and its views check passed; its files are not kept in the repository.

Sign-off (top-s11)
==================

``signoff run signoff/hlu.toml -j 8 --out build/signoff/top-s11`` gave FAIL. Lock, design, bench,
coverage, mutants, gate-level simulation, size, equivalence, RTL, structure, crossings, placement,
grid, routing, power, IR (1.53%), DRC (0 on its sample of windows), LVS, corners, parasitics, SDC,
constraints, exceptions and goals passed. These failed::

    macros      lef/hlu_bank: 8 differences from the LEF that the layout was made with (the obstructions on LVTN, LVTP and M1 to M6)
    slack       setup/func/SS -68.7 ps, wr_action[5] to gen_feed[0].u_feed/action_q[5]; 81 of 42,401 endpoints miss, 1.303 ns in all
                hold/func/SS -76.6 ps, gen_lane[2].u_lane_front/key_q[1] to fe_key[1]; 761 endpoints, 16.5 ns in all
                hold/func/TT -40.7 ps (335 endpoints), hold/func/FF -24.9 ps (223), the same in shift mode
    clocks      port_skew/func/SS/clk 83.6 ps (at most 50), ev_miss[1] at 623.8 ps against the mean 707.4; 293 of 1,513 port registers over
                slew/func/TT 160.5 ps (at most 60) at gen_feed[2].u_feed/inject_q; 18 of 16,870 pins over
    electrical  slew at SS: 548 pins over 320 ps, worst wire11269/A 599.8 ps; at TT 21 pins, at FF 20
    levels      hlu_bank: no run of its own has judged this GDS
    record      the figures differ from those recorded for top-e5

The causes, read on the layout and in the first ECO stage's report:

- ``macros``: the database kept bank-r10's master; its obstructions end at x = 92.531 um and the
  LEF's at 92.627 um. The ECO stage now begins by giving the partition instances the LEF's own
  master (``top_eco_views.tcl``, commit c2c21db).
- ``levels``: the partition's passing run (bank-s4, on the same GDS) was in another clone's build
  folder and not under this clone's ``build/signoff``.
- Hold, port skew and the TT clock slew: the port registers' leaves of the lane fronts and the
  result path run up to 91 ps ahead of the mean arrival at SS on the routed tree, so the lane
  fronts' ``key_q`` to ``fe_key`` transfer misses hold, and two registers of ``gen_feed[2]`` hang
  far from their leaf. These are the edits that the first ECO stage makes on a routed tree
  (``top_eco_clocks.tcl``), which this run did not reach.
- Setup and the SS input slews lie on long feed and write-bus nets, which the ECO stages'
  slew repair and midpoint buffers address.

Flat timing and port skew across the levels
===========================================

``make flat-timing port-skew`` read sign-off top-s11's netlist and parasitics with those of the
partition's passing run (bank-s4), one session for each mode and corner. Every session failed::

    FAIL flat timing func slow: 10 groups with negative slack
    FAIL port skew func slow: 9 level and clock pairs over the limit
    FAIL flat slew func slow: 548 pins over their slew limit

At SS the top's own paths read setup -95.4 ps on 325 endpoints (-68.7 ps in sign-off, which times
the partitions by their views) and hold -76.6 ps; at FF, setup +147.7 ps and hold -24.9 ps. Inside
every partition setup holds (+19.6 to +20.3 ps at SS), but hold misses on the inputs registered
from the pair feeds (``gen_feed[0].u_feed/lanes_q[0]`` to ``gen_bank[0].u_bank/lanes_q[0]``): -7.9
to -33.0 ps at SS, and up to -20.6 ps at FF with ``gen_bank[7]`` passing. The cause is the clock:
at SS the top's registers average 707.4 ps and each partition's 785.5 to 796.4 ps, 78 to 89 ps
later; each partition's latest register is 75.7 to 86.6 ps after the mean of all registers (the
limit is 50 ps), and the top's earliest port register (``u_result_path/ev_miss[1]``, 616.6 ps) is 114.2
ps ahead of the mean of all 26,403 registers (738.0 ps). At FF the partitions are 48.8 to 57.4 ps
from the mean and the top's ports pass (42.3 ps). At global route (top-r6) the trunk had put the
partitions within 19.6 ps of the band's mean; on the routed tree the band came out earlier and
the partitions did not. The first ECO stage pads only the top's early port-register leaves, which
moves the top's mean toward the partitions but does not bring the partitions themselves earlier.

Scan flush and SLVT share
=========================

``make scan-flush-top`` on top-r7's final database and bank-r11's: ``scan flush hlu: 23 chains, 0
failed, 3232 shift cycles in 1168 s``. ``make vt-share-top``: ``PASS SLVT share hlu: 18.53%, limit
25%`` (15,999 SLVT of 86,364 standard cells).

The scripts written again
=========================

On a copy of top-r6's global-route database, in a work folder of its own, the scripts of commit
c2c21db gave:

- ``top_route_gates.tcl``: the same figures as above, to the tenth of a picosecond (-127.3 ps
  before, the gate's enable -70.8 ps to -1.7 ps).
- ``top_route_fix.tcl``: the same starting figures (setup -120.9 ps, hold -16.3 ps, 66 pins), but
  its search of the failing paths judged other buffers in another order and removed 7, where this
  run's script removed 13, and after the repairs read setup -88.0 ps and hold -27.2 ps before the
  route, against -88.4 ps and -8.0 ps here. Its full route took 14 min and kept the guides of 2,836
  of the 2,837 clock nets, and the session's own reading after it was setup -46.9 ps (-37.4 ps
  here).
- ``top_views_obstruction.tcl``: 48 obstructions, as here.

A clean rebuild therefore does not repeat this layout.
