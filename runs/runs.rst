====
Runs
====

Every run that decided something, in order. Setup figures are at SS (0.63 V, 100 C) in
the functional mode with 5% OCV and 30 ps uncertainty; hold is at FF with 8 ps. Placed
figures are the flow's own reports with ideal clocks, before hold repair. From top-p4 on,
the figures are read with the sign-off constraints on the parasitics of a global route of
the placed database, and hold there is read at SS with ideal clocks. Overflow is from
global routing, where it was run. DRC counts come only from detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - `bank-p1 <bank-p1.rst>`_
     - hlu_bank
     - placement
     - +0.35
     - 0
     - not read
     - not run
     - not run
     - 2,126
   * - `bank-p2 <bank-p1.rst>`_
     - hlu_bank
     - placement
     - +2.80
     - 0
     - -7.9
     - not run
     - not run
     - 2,126
   * - `top-p1 <top-p1.rst>`_
     - hlu
     - placement
     - -2,081.6
     - -8,904,540
     - +0.09
     - not run
     - not run
     - 12,702
   * - `top-p2 <top-p2.rst>`_
     - hlu
     - placement repair (failed: placement did not converge)
     - -7,763.4
     - -24,756,200
     - not read
     - not run
     - not run
     - not read
   * - `top-p3 <top-p3.rst>`_
     - hlu
     - placement
     - +22.3
     - 0
     - -3.1 (slow corner, ideal clock)
     - 237 (estimate, not converged)
     - not run
     - 11,841
   * - `top-p4 <top-p4.rst>`_
     - hlu
     - placement, global-route estimate of 3 iterations
     - -336.6
     - -141,127
     - -7.7 (slow corner, ideal clock)
     - 1,504 (not converged)
     - not run
     - 11,181
   * - `top-p5 <top-p5.rst>`_
     - hlu
     - placement, global-route estimate of 3 iterations
     - -435.3
     - -1,848
     - +12.3 (slow corner, ideal clock)
     - 3,178 (not converged)
     - not run
     - 12,475
   * - `top-p6 <top-p6.rst>`_
     - hlu
     - placement, global route converged
     - -43.2
     - -122.3
     - +12.2 (slow corner, ideal clock)
     - 0
     - not run
     - 12,540
   * - `top-c1 <top-c1.rst>`_
     - hlu
     - clock tree (stopped: hold repair did not converge)
     - not read
     - not read
     - -113.6 (placement parasitics, during repair)
     - not run
     - not run
     - not read
   * - `bank-r1 <bank-r1.rst>`_
     - hlu_bank
     - routed (flow extraction)
     - -12.69
     - -251.8
     - +2.12
     - 0
     - 0
     - 2,356
   * - `bank-r2 <bank-r2.rst>`_
     - hlu_bank
     - routed (flow extraction)
     - -1.95
     - -4.84
     - +5.49
     - 0
     - 0
     - 2,359
   * - `bank-r3 <bank-r3.rst>`_
     - hlu_bank
     - routed (sign-off timing)
     - -4.1
     - -6.4
     - +3.5
     - 0
     - 0
     - 2,372 (global route)
   * - `bank-r4 <bank-r4.rst>`_
     - hlu_bank
     - routed, GDS, views (sign-off timing, layout, logic, decks)
     - +0.05
     - 0
     - -0.83
     - 0
     - 0, sign-off DRC clean
     - 2,363
   * - `bank-r5 <bank-r5.rst>`_
     - hlu_bank
     - routed (sign-off timing)
     - +5.2
     - 0
     - +5.5
     - 0
     - 0
     - 2,363
   * - `bank-r6 <bank-r5.rst>`_
     - hlu_bank
     - routed, GDS, views, full sign-off
     - +4.29
     - 0
     - +0.25
     - 0
     - 0, sign-off DRC clean
     - 2,367
   * - `eco-trial <eco-trial.rst>`_
     - hlu (copy of top-p3)
     - placement, ECO 1 spliced in, one setup repair
     - +3.6 (-50.6 before repair)
     - 0 (-2,358 before repair)
     - not read
     - not run
     - not run
     - not read
   * - `bank-s1 <bank-s1.rst>`_
     - hlu_bank
     - full sign-off of bank-r6: SIGNOFF PASS
     - +4.29
     - 0
     - +0.25
     - 0
     - 0, sign-off DRC clean
     - 2,287 (sign-off's cell area)
   * - `top-c2 <top-c2.rst>`_
     - hlu
     - clock tree (hold converged), global route converged (stage stopped in its repair)
     - -45.8 (placement parasitics; -301.4 with the flow's ``scan_mode`` path)
     - -26,141 (placement parasitics, flow's constraints)
     - +9.0 (placement parasitics, after repair)
     - 0
     - not run
     - 14,543
   * - `top-r1 <top-r1.rst>`_
     - hlu
     - global route of top-c2 without the flow's repair (0 overflow); detailed route
     - -102.1 (global-route parasitics, sign-off constraints, propagated clocks)
     - not read
     - -162.2 (global-route parasitics)
     - 0
     - 0 (router); sign-off DRC clean on 605 of 3,024 windows
     - not read
   * - `top-r1 <top-r1.rst>`_ (``build/hlu_c3``)
     - hlu
     - global route of top-c2 with the flow's repair, stopped in hold repair
     - -332.0 (flow's constraints, ``scan_mode`` path)
     - -84,825 (flow's constraints)
     - -141.3 (global-route parasitics, 4,897 endpoints)
     - 0
     - not run
     - not read
   * - `eco-trial <eco-trial.rst>`_ (frozen RTL)
     - hlu (placed top of commit 53c3ec6)
     - placement, ECO 1 spliced into the kept boundary, one setup repair
     - +53.1 A0, +53.2 B0
     - 0
     - not read
     - not run
     - not run
     - not read
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - both
     - clean checkout of 53c3ec6: partition to GDS and sign-off, top through its clock tree
     - partition sign-off met setup
     - 0
     - -2.5 (partition, two SRAM address pins)
     - not read
     - partition sign-off DRC clean
     - not read
   * - `top-c3 <top-c3.rst>`_
     - hlu (placed top of commit 53c3ec6)
     - clock tree with bounded leaves and chains stitched leaf by leaf; global route (0 overflow)
     - -50.1 placed, -80.1 on global-route parasitics
     - -83.3 placed, -460.6 global route
     - +10.0 placed, -156.6 global route
     - 0
     - not run
     - not read
   * - `top-s1 <top-s1.rst>`_
     - hlu
     - full sign-off of top-r1 (dirty GDS), commit d4326f6
     - -156.4
     - -2,758 (63 endpoints)
     - -142.4 (3,934 endpoints)
     - 0
     - 16,742 router violations; 926 shorts in LVS
     - not read
   * - `bank-r7 <bank-r7.rst>`_
     - hlu_bank
     - rebuilt from synthesis, GDS, views, full sign-off: one output 1.9 ps short of setup
     - -1.95
     - -1.95
     - +4.79
     - 0
     - 0, sign-off DRC clean
     - 2,360
   * - `bank-r8 <bank-r7.rst>`_
     - hlu_bank
     - rebuilt from synthesis, GDS, views, full sign-off: one scan pin 2.8% over its slew limit
     - +1.85
     - 0
     - +1.24
     - 0
     - 0, sign-off DRC clean
     - 2,360
   * - `bank-r9 <bank-r7.rst>`_
     - hlu_bank
     - rebuilt from synthesis, GDS, views, full sign-off: SIGNOFF PASS
     - +0.23
     - 0
     - +5.39
     - 0
     - 0, sign-off DRC clean
     - 2,371
   * - `top-r2 <top-r2.rst>`_
     - hlu (frozen RTL, band 144.72 um)
     - clock tree, global route (0 overflow), trunk balanced at global route, repair, detailed
       route of two passes
     - +46.1 placed (flow); -27.8 on global-route parasitics after repair
     - not read
     - -197.5 on global-route parasitics, not repaired; -37.0 after repair with the band
       balanced again (trial)
     - 0
     - 106,595 after the first pass, 89,222 after the second
     - 15,099 (global route)
   * - `top-r3 <top-r3.rst>`_
     - hlu (frozen RTL, band 144.72 um)
     - top-r2's tree; global route with top-r1's adjustments, repair, full route again;
       detailed route converged; final and GDS without the ECO
     - -66.8 (routed, extracted)
     - -326 (24 endpoints, sign-off)
     - -83.8 (routed, extracted)
     - 0
     - 0 after six passes
     - 15,147 (routed, taps included)
   * - `top-s2 <top-s2.rst>`_
     - hlu
     - full sign-off of top-r3's GDS before its ECO
     - -66.8
     - -326
     - -83.8 at FF
     - 0
     - 0 (router); sign-off DRC clean on 605 of 3,024 windows
     - 15,147
   * - `top-r4 <top-r4.rst>`_
     - hlu (frozen RTL, band 144.72 um)
     - top-r3's global route and repair; band and trunk balanced again on its full route,
       touch-up repair, full route keeping the clock nets' guides; detailed route converged;
       final and GDS without the ECO
     - -123.4 (routed, extracted, flow's report)
     - -1,960 (flow's report)
     - -45.2 (flow's report, worst corner)
     - 0
     - 0 after nine passes
     - 15,411 (routed, taps included)
   * - `top-s3 <top-s3.rst>`_
     - hlu
     - full sign-off of top-r4's GDS before its ECO
     - -121.7
     - -1,612 (94 endpoints)
     - -13.5 at FF, -45.2 at SS
     - 0
     - 0 (router)
     - 15,411
   * - `top-e1 <top-e1.rst>`_
     - hlu
     - ECO stage on top-r4's route with its clock step; repair done, detailed route stopped by
       the router in its third pass (DRT-1231)
     - +5.1 (ECO session, extracted parasitics, before its route)
     - 0 (same)
     - -6.7 (same), four delay cells after it
     - not reported (incremental route)
     - 2,745 after its second pass
     - not read
   * - `top-e2 <top-e2.rst>`_
     - hlu
     - ECO stage on top-r4's route as in top-e1, detailed route of the whole die from the
       guides; final and GDS
     - -108.9 (routed, extracted, flow's report)
     - -285 (flow's report, 17 endpoints)
     - -21.3 (flow's report, 2 endpoints)
     - not reported (incremental route)
     - 0 after eight passes
     - 15,518 (routed, taps included)
   * - `top-s4 <top-s4.rst>`_
     - hlu
     - sign-off of top-e2's final stage, slack, electrical and clocks only (SIGNOFF PARTIAL)
     - -108.9 (2 endpoints)
     - -163
     - -19.1 at FF (2 endpoints); SS passes
     - 0
     - not run
     - 15,518
   * - `top-e3 <top-e3.rst>`_
     - hlu
     - second ECO stage on top-e2's route (clock edits, 3,224 drivers resized, plain global
       route of the 6,619 touched nets), detailed route of the whole die from the guides; final
       and GDS
     - -167.5 (routed, extracted, flow's report, 4 endpoints)
     - -339 (flow's report)
     - -0.26 (flow's report, 1 endpoint, an input port's path)
     - 0 (its global route)
     - 0 after eight passes
     - 15,629 (routed, taps included)
   * - `top-s5 <top-s5.rst>`_
     - hlu
     - sign-off of top-e3's final stage, slack and electrical (SIGNOFF PARTIAL), then clocks
       (every item passes)
     - -167.5 (4 endpoints)
     - -340
     - +4.1 at FF, +7.5 at SS (met)
     - 0
     - not run
     - 15,629
   * - `top-e4 <top-e4.rst>`_
     - hlu
     - third ECO stage on top-e3's route (3 delay cells removed, 28 drivers resized, 8 nets
       split, 299 nets given new guides among the others' wires), detailed route of the whole
       die from the guides; final and GDS
     - +2.2 (routed, extracted, flow's report)
     - 0 (flow's report)
     - -2.29 (flow's report, 1 endpoint); +1.8 in the stage's own extraction
     - 0 (its global route)
     - 0 after eight passes
     - 15,631 (routed, taps included)
   * - `top-s6 <top-s6.rst>`_
     - hlu
     - full sign-off of top-e4's final stage (SIGNOFF FAIL: 27 passed; slack failed only on its
       stale pending row, every timing item passing; open: electrical, 3 slew pins; record)
     - +5.1
     - 0
     - +1.8 at FF, +5.5 at SS (met)
     - 0
     - 0 router violations; DRC 0 on 605 of 3,024 windows
     - 15,345 (sign-off's cell area)
   * - `top-e5 <top-e5.rst>`_
     - hlu
     - fourth ECO stage on top-e4's route (2 buffers, 4 nets given new guides), detailed route
       of the whole die from the guides
     - -4.1 (routed, the stage's own extraction, 1 endpoint)
     - -4
     - +0.5 (the stage's own extraction)
     - 0 (its global route)
     - 0 after six passes
     - not read
   * - `top-s7 <top-s7.rst>`_
     - hlu
     - sign-off of top-e5's final stage, slack and electrical (slack passes; electrical fails only
       on its stale pending row, every item passing)
     - +5.5
     - 0
     - +0.5 at FF, +3.0 at SS (met)
     - 0
     - not run
     - not read
   * - `top-s8 <top-s8.rst>`_
     - hlu
     - full sign-off of top-e5's final stage: SIGNOFF PASS (29 passed; the figures recorded in
       runs/signoff.csv)
     - +5.5
     - 0
     - +0.5 at FF, +3.0 at SS (met)
     - 0
     - 0 router violations; DRC 0 on 605 of 3,024 windows, and 0 on each of six more draws
     - 15,346 (sign-off's cell area)
   * - `top-c4 <top-c4.rst>`_
     - hlu (copy of top-r2's placement)
     - binary partition trunk tried at the tree and at global route (three trunk shapes; a fourth
       with the clock nets above the leaves on M6-M7 stopped unfinished)
     - -55.2 after the tree's repair (same as the chain)
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `top-s9 <top-s9.rst>`_
     - hlu
     - sign-off's electrical check of top-e5's layout against partition views that carry the
       kit's 320 ps limit on every input pin: FAIL, 1,184 partition pins over at SS
     - not run
     - not run
     - not run
     - 0
     - not run
     - not read
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - both
     - clean checkout: partition rebuilt to GDS, views, register latency and limits; top placed
       against them and through its tree; restarted at commit 0babe8a after the band balance
       overshot; the top's global route at commit 47ab8b6 ended with 256 tracks of overflow; with
       the feed repeaters moved to the middle of their span (commit ba685f6) the global-route
       stage ran to its end, with setup and hold far from met
     - -92.0 at the end of the global-route stage (commit ba685f6)
     - -84,679 (flow's constraints, same)
     - -173.8 (flow's two corners; 2,294 endpoints before its last hold repair)
     - 256 (GRT-0116) at 47ab8b6; 0 at ba685f6
     - not run
     - 13,496 (placed top, taps aside)
   * - `top-e6 <top-e6.rst>`_
     - hlu
     - partition pin ECO on top-e5's route (1,572 buffers, one a partition pin over 300 ps),
       detailed route of the whole die from the guides; the first attempt's global route failed
     - +5.6 (routed, the stage's own extraction)
     - 0
     - +4.1 (the stage's own extraction)
     - 222 (GRT-0116, first attempt); 0
     - 0 after ten passes
     - not read
   * - `top-s10 <top-s10.rst>`_
     - hlu
     - sign-off of top-e6's final stage, stopped by hand during DRC: slack passes, electrical
       OPEN with 39 pins over their slew limit at SS (1,184 on top-e5)
     - +6.9
     - 0
     - +4.2 at SS and FF (met)
     - 0
     - not ended
     - not read
   * - `top-e7 <top-e7.rst>`_
     - hlu
     - second round of the partition pin ECO on top-e6's route (166 buffers, 330 nets); global
       route without overflow; lost with the machine after the detailed route's first pass
     - not read
     - not read
     - not read
     - 0
     - 54,426 after the first pass; not ended
     - not read
   * - `top-r5 <top-r5.rst>`_
     - hlu
     - partition rebuilt (bank-r9's figures, SIGNOFF PASS); top synthesis to the global-route
       stage's repair; lost with the machine during the repair's full route
     - +46.65 placed (flow); -135.33 on global-route parasitics before repair
     - not read
     - -48.61 before repair
     - 0
     - not run
     - not read
   * - `bank-r10 <bank-r10.rst>`_
     - hlu_bank
     - rebuilt from synthesis with the SRAM checks derated (55 ps) and 160 spare cells, GDS,
       views, full sign-off (bank-s2): slack fails on one response output
     - -7.49
     - -7.49
     - +2.37
     - 0
     - 0, sign-off DRC clean
     - 2,314
   * - `bank-r11 <bank-r10.rst>`_
     - hlu_bank
     - response outputs sized at global route; route to views, full sign-off (bank-s3, bank-s4):
       SIGNOFF PASS
     - +9.47
     - 0
     - +7.20
     - 0
     - 0, sign-off DRC clean
     - 2,319
   * - `top-r6 <top-r6.rst>`_
     - hlu
     - rebuilt with spares (810) and derated SRAM checks on bank-r10's views; global-route stage
       without overflow, trunk within 19.6 ps; detailed route not ended (11,702 violations
       after its third pass)
     - +49.06 placed (flow); -127.3 on global-route parasitics at the stage's end (31
       endpoints)
     - -846.4 (global route)
     - -16.3 over both corners (global route)
     - 0
     - 11,702 after the third pass; not ended
     - not read
   * - `top-r7 <top-r7.rst>`_
     - hlu
     - top-r6's global-route database on bank-r11's views: clock gate and setup fix, detailed
       route, final and GDS without the ECO stages; sign-off (top-s11) FAIL: slack, clocks,
       electrical, macros, levels
     - -30.3 at global route (26 endpoints); -68.7 in sign-off (81 endpoints)
     - -218.6 (global route); -1,303 (sign-off)
     - -76.6 at SS, -24.9 at FF (sign-off)
     - 0
     - 0 after nine passes; sign-off DRC clean on its sample
     - 15,844 (sign-off)
   * - `top-e8 <top-e8.rst>`_
     - hlu
     - first ECO stage on top-r7's routed database: partition master from its LEF, 160 clock
       buffers on early port-register leaves, 903 slew and 807 hold buffers, plain global route
       of 3,754 nets without overflow; detailed route (run again after DRT-0222) converged
     - -20.0 (the stage's extraction, flow SDC)
     - not read
     - -31.1 over both corners (the stage's extraction)
     - 0
     - 0 after nine passes
     - not read
   * - `top-s12 <top-e8.rst>`_
     - hlu
     - sign-off of top-e8: FAIL on slack (1 setup endpoint, hold at the reset input and three
       update-port inputs); clocks, macros, DRC, LVS and IR pass; 14 slow pins open
     - -2.7
     - -2.7
     - -38.7 at FF, -7.7 at SS
     - 0
     - 0, sign-off DRC clean on its sample
     - not read
