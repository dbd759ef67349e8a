==============================
bank-p1 and bank-p2: placement
==============================

The first runs of ``hlu_bank`` through placement at 1.0 GHz (``make bank-place``), on the
designed floorplan: outline from the synthesized area at 46%, four key macros in mirrored
columns facing the compare column, the value macro upright at the south end, 1,223 pins on the
north edge from ``flow/pins/hlu_bank_pins.csv``.

Synthesis first used the flow's default mapper, which maps each kept lane-and-way match module
on its own with the whole period ahead of it and so trades the compare tree for area. The compare
path then missed the period by 11.5 ps. The area script, which maps to a delay target, with a
200 ps target (``ABC_AREA = 1``, ``ABC_CLOCK_PERIOD_IN_PS = 200``) gave 15,313 cells in place of
9,120, and the compare path came out with 156.8 ps of slack against the 150 ps kept for B0.

In bank-p1 the worst paths ran from the ``look_op`` and ``wr_way`` pins, 550 ps after the clock,
through the write-data select into 640 SRAM data pins::

    look_op[1] -> operation decode -> u_write key-row mux -> key SRAM wd_in    slack +3.3 ps
    look_op[1] -> value SRAM wd_in                                              slack +8.2 ps

A write always follows its value read with the write bus held, so the select and the merge way
were registered at the value read (commit "Register the partition's write data select at the
value read"). In bank-p2 the worst path is a response register to its output port, inside the
200 ps output budget::

    Startpoint: resp_way[9]$_DFF_P_    Endpoint: resp_way[9] (output port)    slack 2.80 (MET)

================================  ============  ============
figure                            bank-p1       bank-p2
================================  ============  ============
setup WNS at SS (ps)              +3.31         +2.80
setup TNS (ps)                    0             0
hold WNS at FF, no tree (ps)      not read      -7.87
compare path slack (ps)           +156.8        not read
placed cells, taps included       20,731        20,560
standard-cell area (um2)          2,126         2,126
utilization                       47.8%         47.6%
global-route overflow             0             not run
================================  ============  ============

Not checked in these runs: clock tree, routing, hold repair and the full sign-off. The static
drop of 0.35% (bank-p1) comes from the flow's power-grid analysis with default activity and the
specification's 3 mW for each SRAM, so it is an estimate. The abstract views for the top were
written from the placed database with an ideal clock, one corner a session.
