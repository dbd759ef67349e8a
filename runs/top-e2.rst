=============================================================
top-e2: the ECO stage on top-r4's route, routed from guides
=============================================================

``make top-eco`` with the flow of commit a050693 on the detailed route of run top-r4, in
``build/hlu``, alone on the machine. Its clock step and repair are those of run top-e1 and gave
the same figures, step by step (setup +5.1 ps and hold -6.7 ps after repair, four delay cells,
162 slew buffers, 1,717 changed or new cells, 3,240 nets routed again). The incremental global
route took about 26 minutes, on one thread.

The stage then saved its database with the new guides (``5_4_eco_guides.odb``) and destroyed
the wires of all 80,474 nets that had any, keeping their guides, so that the detailed router
(12 threads) routes the whole die from the guides as the route stage does::

    pass 0   50,554 violations   33.3 min   peak 35.0 GB   (top-r4's route: 48,798, 34.2 min)
    pass 1   10,913 violations   45.8 min   peak 37.1 GB   (top-r4's route: 11,347, 44.7 min)
    pass 2    8,342 violations   27.7 min                  (9,496, 25.7 min)
    pass 3      253 violations   14.8 min                  (238, 12.1 min)
    pass 4       22 violations    3.1 min                  (10, 2.6 min)
    pass 5, 6     1, 1            0.4 min
    pass 7        0               0.4 min

The router converged to no violations in eight passes, 2 h 5 min and 37.1 GB at its peak; the
whole stage, with the extraction before it, took about 2 h 50 min.

After the ECO
=============

The stage's own extraction of the routed result (``5_eco_after.spef``, read in a session of its
own) gave::

    5_route.odb: setup -108.9 ps, hold -22.8 ps, 323 pins over their slew limit
    setup: gen_feed[3].u_feed/key_q[429]/D -108.9, key_q[423]/D -53.7,
           u_lookup_core/core_idle/D -18.3, g_lane[3].u_queue/row_b[6]/D -10.4
    hold:  u_control/u_core_cfg/inject_arm/SI -22.8, u_result_path/ev_miss[2]/SI -8.2;
           every other endpoint +2.1 ps or more

against setup -123.4 ps, hold -45.2 ps and 910 slew pins before it. Setup misses on four
endpoints of the key broadcast and the lookup core; the two hold misses are scan shifts into
registers that the clock step gave a buffer of their own and then leaf buffers ahead of it (three
each), so that their clock came later than their chain neighbour's. The repair's figures were
read before the route, with the new and changed nets on global-route estimates; the setup
paths have not been read in detail yet. A second round of the stage on this database, with the
clock step keeping a register's scan neighbours in step, is the next step; it did not fit in
the session.

Final stage
===========

``make top-final`` (fill, extraction, report, GDS) on the ECO'd route. Its report on extracted
parasitics::

    wns max -108.94, tns max -285.19; setup violation count 17
    hold violation count 2, worst -21.25 ps (u_control/u_core_cfg/inject_arm/SI)
    max slew violation count 323, max_slew_check_slack -352.3 ps against 320 ps
    max cap violation count 2 (gen_feed[2].u_feed/_1787_/Y and _1737_/Y, 97.6 and 94.5 fF
        against 92.2 fF)
    standard cells 15,518 um2 (macros and fill aside, taps included)

The project's own checks on the final database
==============================================

::

    scan flush hlu: 23 chains, 0 failed, 3232 shift cycles in 660 s
    PASS SLVT share hlu: 19.57%, limit 25%
    floorplan check hlu: 17 checks, 0 failed

The floorplan check first failed its scan_clocks item on nine chains, because its clock trace
stopped after 32 cells and the ECO'd tree is deeper; it walks up to 256 cells since commit b324df0.

.. image:: hlu_e2_routed.png

The layout after the final stage (``flow/scripts/top_image.tcl`` on ``6_final.odb``).
