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
