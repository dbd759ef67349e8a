==========================================================================
bank-r10: the partition with derated SRAM checks and spare cells
==========================================================================

The partition was rebuilt from synthesis (``make bank-synth`` to ``make bank-view-limits``) in
a fresh clone with an empty ``build/``, with two changes to its inputs: the SRAM's setup and hold
checks now carry the same 10% derate as its delays (``set_timing_derate -early 1.10 -late 1.10
-cell_check`` on ``fakeram_256x128``, both modes), and spare cells for the B0 ECOs are placed in
the compare column. The flow's steps ran with six threads.

Derate
======

On a register driving ``ce_in`` at SS, OpenSTA reads the SRAM's check values as follows::

    derate                              library setup time   library hold time
    -cell_delay only                    -50.00               50.00
    -cell_check -early 0.90 -late 1.10  -55.00               45.00
    -cell_check -early 1.10 -late 1.10  -55.00               55.00

An early factor below 1 shortens the hold check, so the early factor is 1.10 too, and both
checks are 55 ps.

Spare cells
===========

Before global placement, 16 clusters of ten cells (NAND2, NOR2, INV, BUF, AOI22, OAI22, XNOR2,
AND2, OR2 and NAND3, each with its inputs on a ``TIELOx1``) are fixed on a grid over the
compare column, each in a blockage three rows high and 2 um wider on either side that keeps the
global placer out; the blockages are made soft before legalisation::

    spares: compare_spare 160 cells in 16 clusters over 53.9 x 122.6 um
    spares: 16 blockages made soft before legalisation

The first build (commit ff1d360) routed without violations, but its sign-off's grid check
failed: ``global_connect`` skips a cell that is marked do-not-touch, and the spares were marked
before it ran::

    FAIL  grid   6 of 7 items passed
          fail pins: 352 supply pins are on no net of their kind (...): compare_spare_0_tie/VDD, ...

With the supplies joined first (commit 1408329) the partition was built again from synthesis.
Its detailed route went through the same violation counts (1,211 at 80% of the first pass, 0 at
the end) and its register latency came out the same, so the layout is the same::

    corner slow registers 1209 mean_ps 195.88 min_ps 183.57 max_ps 223.06
    corner fast registers 1209 mean_ps 125.19 min_ps 115.18 max_ps 152.67
    corner typical registers 1209 mean_ps 150.45 min_ps 139.67 max_ps 177.33
    views limits: slow, 1069 input pins limited to 320 ps

On the final layout the floorplan check reads::

    pass spare_cells: 160 spare cells, 0.81% of 19719 logic cells, at least 0.75%
    pass spare_placement: 160 in the compare column 17.8 to 75.654 um:
    spare room: 107.1 um2 beside the spares, 4.5% of it taken by other logic cells

Sign-off (bank-s2)
==================

``make signoff-bank JOBS=4`` on that layout, at commit b35a0eb, passed every check but slack and
record::

    FAIL  slack   35 of 36 items passed
          fail output_setup/func/SS: -0.007486 ns (at least 0), resp_way[1]$_DFF_P_/QN to
          resp_way[1]; 1 of 156 endpoints miss, by 0.007486 ns in all
    FAIL  record  17 of 19 items passed
          fail bench_batch_cycles: 2.28, recorded as 2.33 (within 0.0466)
          fail bench_workload_from_ns: 1172.8, recorded as 1132.8 (within 22.7)
    setup_slack_ns=-0.007486 hold_slack_ns=0.002366 synth_cells=15315 cell_area_um2=2314.4
    SIGNOFF FAIL hlu_bank (not signed off): 26 passed; failed: slack, record

The record failed only on the bench's figures, which the bench's longer wait after a
configuration write moved; they were recorded again (commit 74831b3). IR drop read 0.354%,
clock skew 40.1 ps, port skew 27.8 ps and clock slew 20.1 ps; DRC passed on 44 of the die's 220
windows.

The missing path leaves ``resp_way[1]`` through an ``SDFHx1``, an ``INVx1`` and the port's
``BUFx3`` (153 ps from the clock pin), launched 24 ps after the register that the budget
refers to. The global-route repair had left it at +0.6 ps against its 10 ps margin ("Unable to
repair all setup violations"), and the other response outputs within 5 ps (``resp_way[3]`` +0.1
ps, ``resp_value[60]`` +4.8 ps). Hold went from +5.39 ps (bank-r9) to +2.37 ps at FF, worst
at the register ``write_action_q[9]``, not at an SRAM pin.

=================================  =============  ====================
figure                             bank-r9        bank-r10 (bank-s2)
=================================  =============  ====================
setup WNS at SS                    +0.23 ps       -7.49 ps (one output)
hold WNS                           +5.39 ps       +2.37 ps
cell area                          2,291.0 um2    2,314.4 um2
logic cells on the final layout    19,633         19,719 (160 spares)
=================================  =============  ====================

bank-r11: response outputs sized at global route
================================================

The global-route stage now looks at each response output after its repair: a cell on a path
with less than 20 ps of slack is tried at three larger drives of its family (``INVx2`` to
``INVx4``, ``BUFx4f`` to ``BUFx8``, ``SDFHx2`` to ``SDFHx4``) and kept at the one that gives the
most slack, and the stage then legalises, routes the touched nets again and writes its guides
anew. The partition was built again from synthesis (``make bank-synth`` to ``make bank-cts``,
four threads) in a second clone at commit b35a0eb with the step added. The first try of the
step read the slack in ns where the flow's unit is ps and sized nothing; with that mended, the
flow's route step (``do-route``) ran again from that clone's tree database, and ``make
bank-final`` to ``make bank-view-limits`` followed::

    outputs: 29 response paths under 20 ps, 77 cells resized
    [INFO DRT-0199]   Number of violations = 0.
    corner slow registers 1209 mean_ps 195.75 min_ps 183.48 max_ps 223.68
    corner fast registers 1209 mean_ps 125.09 min_ps 115.14 max_ps 154.15

``make signoff-bank JOBS=4`` on it (bank-s3) passed every check but record, which again failed
only on the bench's figures, since that clone's ``runs/signoff.csv`` predates their renewal::

    PASS  slack        36 of 36 items passed
    setup_slack_ns=0.009468 hold_slack_ns=0.007199 cell_area_um2=2318.8 wire_length_um=2.5115e+05
    SIGNOFF FAIL hlu_bank (not signed off): 27 passed; failed: record

=================================  ====================  ====================
figure                             bank-r10 (bank-s2)    bank-r11 (bank-s3)
=================================  ====================  ====================
setup WNS at SS                    -7.49 ps              +9.47 ps
hold WNS                           +2.37 ps              +7.20 ps
cell area                          2,314.4 um2           2,318.8 um2
wire length                        250,008 um            251,150 um
=================================  ====================  ====================

The step is in the flow from commit 79047c4. The spares and the room beside them read as in
bank-r10 (160 cells, 0.81% of 19,719; 107.1 um2, 4.5% taken).

With the bench's figures renewed, ``signoff run signoff/hlu_bank.toml -j 4 --record`` on the
same layout at commit 79047c4 (bank-s4) passed and recorded its figures in
``runs/signoff.csv``::

    setup_slack_ns=0.009468 hold_slack_ns=0.007199 synth_cells=15315 cell_area_um2=2318.8
    SIGNOFF PASS hlu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop read 0.358%, clock skew 40.8 ps, port skew 29.1 ps and clock slew 18.6 ps. On the same
layout ``make floorplan-bank``, ``make floorplan-spares-bad``, ``make vt-share-bank`` (0.00%
SLVT) and ``make scan-flush-bank`` (1 chain of 1,209 flops, 0 failed, 3,232 shift cycles)
passed, and ``make bank-handoff`` wrote ``hlu_bank.func.sdc`` and ``hlu_bank.shift.sdc`` (3,692
lines each, ``scan_en`` held at 0 and at 1, the SRAM's check derates included).
