=================================================================
top-e5: the fourth ECO stage on top-e4's route
=================================================================

``make top-eco4`` runs the third stage's script (``flow/scripts/top_eco3.tcl`` with
``HLU_ECO_STAGE = eco4``, commits 14d6dbc and 97671c0) on the third's routed database
(``5_route_eco3.odb``, the layout of run top-e4) and its extraction. It aims at the three pins
that sign-off left over their slew limit on that layout (run top-s6), with one rule more than
the third stage (``HLU_ECO_WEAK_DRIVERS``: a slow driver that has no larger cell hands its
loads to a buffer beside it), with only pins over 300 ps listed, and with only paths that miss
setup counted as failing, since sign-off met setup and hold there.

The stage's edits
=================

Its session (12 threads, started 11:55) read and changed the design as follows
(``5_eco4.rpt``)::

    before: setup 2.2 ps, hold 1.8 ps, 3 pins over their slew limit
    paths missing setup by more than 0 ps: 0
    slew: 2 cell pins over 300 ps on 2 nets
    slew: wire19936 drives 1 slow pins of net19935 152 um away; a buffer halfway drives them
    slew: u_result_path/g_bucket[1].u_resp_regs/hold20261 drives .../net20260 at 447 ps and
          HB4xp67_ASAP7_75t_R has no larger cell; a buffer beside it drives its loads
    changed or new cells: 2, locked: 82296; nets routed again: 4

The plain global route of the 4 touched nets took 37 s (325 um, no overflow); every net's wires
were then destroyed and the whole die routed from the guides, as in the earlier stages, on the
same 12 threads.

The detailed router (12 threads) converged to no violations in six passes::

    pass 0   48,850 violations   31.5 min   (top-e4: 49,500)
    pass 1    9,960 violations   51.0 min   (9,995)
    pass 2    7,365 violations   25.5 min   (7,370)
    pass 3      205 violations   13.9 min   (222)
    pass 4        9 violations    2.0 min   (6)
    pass 5        0               0.2 min
    whole route: 2 h 4 min 28 s, peak 36.2 GB

Antenna check: 0 net and 0 pin violations; 402,948 filler cells. The stage ended at 14:15.

After the ECO
=============

The stage's own extraction of the routed result (``5_eco4_after.spef``, in a session of its
own)::

    5_route.odb: setup -4.1 ps, hold 0.5 ps, 0 pins over their slew limit
    setup: u_lookup_core/core_idle/D -4.1, gen_counter[3].count_q[20]/SI +3.7,
           g_lane[2].u_queue/row_a[2]/D +5.0
    hold (FF): gen_feed[2].u_feed/key_q[580]/D +0.5, gen_feed[1].u_feed/key_q[166]/D +5.2

against setup +2.2 ps, hold 1.8 ps and 3 slew pins before it (the same extraction on top-e4).
No pin is over its slew limit any more, but the lookup core's ``core_idle`` register, which the
stage did not touch, reads 6.3 ps worse than on top-e4 and misses setup by 4.1 ps. The whole die
was routed again from its guides; that path's routes on the two layouts have not been compared.
On top-e4 this extraction's worst setup slack was +2.2 ps (``core_idle``) where sign-off's was
+5.1 ps (run top-s6).

Final stage and sign-off
========================

``make top-final`` (14:16 to 14:34) reported wns -4.14 ps on the same endpoint, 0 slew, 0
capacitance violations. Sign-off's slack and electrical checks on the final database (run
top-s7) pass every item: setup +5.5 ps at SS, hold +0.5 ps at FF, no pin over its slew limit.
Its full sign-off (run top-s8) ends SIGNOFF PASS.

.. image:: hlu_e5_routed.png

The layout after the final stage (``flow/scripts/top_image.tcl`` on ``6_final.odb``, scaled to
1,600 pixels wide with ImageMagick's ``convert -resize 1600x``); ``hlu_small.png``, the README's
picture, is the same image scaled to 800 pixels (``convert hlu_e5_routed.png -resize 800x
hlu_small.png``).
