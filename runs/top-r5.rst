=====================================================================
top-r5: both levels rebuilt from a clean checkout on a new machine
=====================================================================

The machine was replaced during run top-e7, and every result in ``build/`` went with it: the
routed databases of top-r4 to top-e7 and the partition of bank-r6. Both levels were rebuilt in
a fresh clone with its own empty ``build/``, target by target in the order of ``make
signoff``'s build lists (``make bank-synth`` to ``make bank-view-limits``, then ``make
top-place``, ``make top-cts`` and ``make top-grt``), at commit 73557c6 for the partition and
the top's synthesis to placement, and at commit bb7426d from the top's tree on (the commits
between change only the global-route stage, CI and the records). The flow's steps ran with six
threads and the detailed routes with twelve.

Partition
=========

``make bank-synth`` to ``make bank-view-limits`` ran from 06:42 to 07:42 UTC (the detailed
route 47 minutes of it, beside CI). The register latency and the views' limits came out as in
run make-signoff-2::

    corner slow registers 1209 mean_ps 199.33 min_ps 184.04 max_ps 226.00
    corner fast registers 1209 mean_ps 128.24 min_ps 116.01 max_ps 151.06
    corner typical registers 1209 mean_ps 153.68 min_ps 140.48 max_ps 175.95
    views limits: slow, 1069 input pins limited to 320 ps

``make signoff-bank JOBS=4`` on it, at commit bb7426d, ended at 08:27 UTC with the same
figures as bank-r9::

    setup_slack_ns=0.000233 hold_slack_ns=0.005389 synth_cells=15315 cell_area_um2=2291
    SIGNOFF PASS hlu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top: synthesis to tree
======================

Synthesis, floorplan and placement took 30 minutes (07:42 to 08:13 UTC). The placement's repair
and the feed repeaters' move read as in make-signoff-2::

    [INFO RSZ-0034] Found 7313 slew violations.
    [INFO RSZ-0038] Inserted 13254 buffers in 7174 nets.
    feed repeaters moved to the middle of their span: 4058
    worst slack max 46.65

The tree stage (22 minutes) gave the same tree as the last start of make-signoff-2::

    clock: band registers 16731, 492.0 to 821.5 ps slow before balancing
    trunk: balanced, band registers' mean 618.4 ps slow and 387.6 ps fast, worst partition lead 13.3 ps
    repair_timing -setup   final  WNS -55.392  (u_lookup_core/u_update/u_buffer_icg/u_icg/ENA)
    repair_timing -hold    final  WNS -17.114  (u_control/u_cfg_copy/u_request_sync/first_q/SI)

The flow's own report at the end of the stage (``4_cts_final.rpt``) reads -519.95 ps of setup
on ``scan_out[5]`` and -602.97 ps of hold at ``u_request_sync/first_q`` from ``scan_in[11]``,
the hold endpoint that the repair left at -17.1 ps. Its paths start the port's external delay
at a clock network delay of 0.00, though the stage's constraints (``4_cts.sdc``) give all 3,110
port delays their reference pin: that report does not apply the budgets' reference, and its
port figures are not read here.

Global route and the partition trunk
====================================

The global-route stage began at 08:35 UTC. Its global route ended without overflow, and the band's
balance and the trunk read as in make-signoff-2, since nothing before the repair's full route
had changed::

    clock: band registers 16731, 656.1 to 925.4 ps slow before balancing
    clock: 463 delay buffers balance the band to 810.6 ps, registers 770.2 to 893.2 ps slow
    trunk: routed, band registers' mean 751.1 ps slow and 476.0 ps fast, worst partition lead 51.3 ps
    trunk: before, band registers' mean 751.1 ps slow and 476.0 ps fast, worst partition lead 144.0 ps
    trunk: 48 delay buffers added in early partitions' taps
    trunk: common point changed by 1 delay buffers, register tree root delayed by 0
    trunk: after, band registers' mean 751.2 ps slow and 476.0 ps fast, worst partition lead 58.1 ps
    route repair: before   worst slack max -135.33, min -48.61

Routed again on M6 and M7 ("before"), the eight partitions' leads lay within 24 ps of each other
at each corner (119.9 to 144.0 ps at SS, 71.9 to 93.1 ps at FF). After the balance they spread
over 88 ps at SS (partition 2 at -29.8 ps, partition 5 at +58.1 ps). The balance's incremental
routes ran under the clock layer range M2 to M7, which ``hlu_trunk_upper`` gives back after
its own route, so every trunk segment whose load a new tap buffer took was routed again on the
signal layers, as the trunk had been before it was moved up.

A trial ran the same global-route step (``do-5_1_grt``, four threads) from a copy of this
run's tree database, with the balance's incremental routes held to M6 and M7 for the clock nets
above the leaves (commit 597e1da). Up to the trunk's balance it read the same figures;
the balance then took 17 tap buffers in place of 48::

    trunk: 17 delay buffers added in early partitions' taps
    trunk: common point changed by 6 delay buffers, register tree root delayed by 0
    trunk: after gen_bank[0] lead   1.0 ps slow,  6.0 ps fast
    trunk: after gen_bank[1] lead -13.0 ps slow, -0.5 ps fast
    trunk: after gen_bank[2] lead -14.2 ps slow, -1.0 ps fast
    trunk: after gen_bank[3] lead -11.5 ps slow,  1.4 ps fast
    trunk: after gen_bank[4] lead  -0.5 ps slow, 10.2 ps fast
    trunk: after gen_bank[5] lead  -2.7 ps slow,  8.2 ps fast
    trunk: after gen_bank[6] lead -16.4 ps slow,  0.7 ps fast
    trunk: after gen_bank[7] lead -10.8 ps slow,  5.9 ps fast
    trunk: after, band registers' mean 751.1 ps slow and 476.0 ps fast, worst partition lead 16.4 ps

The partitions now stand within 16.4 ps of the band's mean at both corners, against 58.1 ps,
where flat port skew allows 50 ps less the partition's own spread of its registers (15.3 ps
before and 26.7 ps after their mean at SS, from the latency beside the views). The fix is in the flow from this commit on; the run's
own global-route stage had passed the trunk's balance before it was found, and goes on without it.

End
===

The machine was replaced again while the repair session ran its full route (after 11:05 UTC),
and every result of the run went with it. No figure after the repair's "before" line above was
read. Run top-r6 rebuilds the top from the flow that followed.
