=====================================================================
top-e6: partition pin ECO on top-e5's route
=====================================================================

``make top-eco-pins`` (commits 02f476f to df7d70c) runs ``flow/scripts/top_eco_pins.tcl`` on the
routed database of run top-e5 (kept as ``5_route_before_pins.odb``) and its extraction
(``5_eco4_after.spef``), with the partition views of bank-r6 that now carry the kit's 320 ps limit
on every input pin. It aims at the 1,184 partition input pins that sign-off read over that limit
on top-e5 at SS (run top-s9). Every partition input pin over 300 ps at the slow corner gets a
BUFx4f of its own, halfway along x between the net's driver and the pin, 20 um above the driver,
and the pin moves to the buffer's output. The stage then routes as the other ECO stages do: a
plain global route of the touched nets among the wires of the rest, and a detailed route of the
whole die from its guides.

Before the edits the pins read as follows in the flow's timer, with slack measured at the same
pins (setup at SS, hold at FF)::

    before: setup -4.1 ps, hold 0.5 ps, 1184 pins over their slew limit
    partition pins over 300 ps at the slow corner: 1572 on 1518 nets
    setup slack at those pins 242.5 ps and more, hold slack 49.0 ps and more

so the buffers' delay was not expected to cost setup, and the faster slews not to cost hold at
those pins.

First attempt: buffers on the driver's row
==========================================

With each buffer on its driver's row, the global route of the 3,090 touched nets failed after
its 30 overflow iterations::

    Total         19764297        733008            3.71%             7 /  7 / 222
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat where the rebuilt top's had (run make-signoff-2): 211 marked cells, most of
them over the channel between partitions 4 and 5 (x 480 to 560 um, y 210 to 230 um) and some over
the channel between partitions 2 and 3. On the driver's row, every new net of a pair still
crossed its channel inside the strip along the partitions' edge, among the wires of the nets that
the stage left alone.

Second attempt: buffers 20 um above the driver
==============================================

The buffers were placed 20 um above their drivers (``HLU_ECO_PIN_RISE``), in rows of the band
that hold few cells, so that the new nets cross the channels above the strip. The stage's report
(``5_eco_pins.rpt``)::

    buffers added: 1572
    changed or new cells: 1572, locked: 82298
    nets routed again: 3090

The global route took 11 overflow iterations and ended with none (5 min)::

    M2             3026670        130469            4.31%             0 /  0 /  0
    M4             3310474         93259            2.82%             0 /  0 /  0
    Total         19764297        504701            2.55%             0 /  0 /  0

The detailed router (12 threads) converged to no violations in ten passes, in 1 h 36 min at a
peak of 35.9 GB::

    pass 0   52,306 violations   25.5 min   (top-e5: 48,850)
    pass 1   11,796 violations   32.9 min   (9,960)
    pass 2    8,996 violations   19.2 min   (7,365)
    pass 3      310 violations   10.0 min   (205)
    pass 4       57 violations    1.9 min   (9)
    pass 5-8     56, 30, 30, 2
    pass 9        0

Antenna check: 0 net and 0 pin violations; 404,336 filler cells.

After the ECO
=============

The stage's extraction of the routed result (``5_eco_pins_after.spef``)::

    5_route.odb: setup 5.6 ps, hold 4.1 ps, 39 pins over their slew limit

against setup -4.1 ps, hold 0.5 ps and 1,184 pins before it. Of the 39, 37 are partition pins
(up to 417.6 ps, ``gen_bank[4].u_bank/key_lane[316]``), some of which the stage had buffered:
that pin's buffer stands 86 um from it, and its wire reads slow again. The other two are cell
inputs (``wire5638/A`` at 324.1 ps and ``wire2133/A`` at 320.0 ps). The route of the slow
wires was not read. Fill, extraction, the final report and GDS followed in the same make (6_final
at 04:58 UTC). Its sign-off is run top-s10.
