======================================================================
top-e1: the ECO stage on top-r4's route, stopped in its detailed route
======================================================================

The ECO stage (``make top-eco``, flow of commit ee8f456) on the detailed route of run top-r4, in
``build/hlu``, alone on the machine apart from a CI run during its first half hour. It differs
from the ECO run recorded with top-r4, which was stopped in its detailed route, by a clock step
ahead of the resizer, a hold margin of 10 ps and a setup margin of 5 ps, a second slew repair,
delay cells and midpoint buffers of its own for what the resizer leaves, and 12 threads.

Two earlier starts of this run were stopped before their detailed route: the first placed the
clock step's leaf buffers before moving the registers with a slow clock pin, so that the moves
read arrivals on nets that had lost their extracted parasitics; the second showed 192 pins still
over their slew limit after the timing repairs, which the slew repair could not reduce (below).

Before the ECO
==============

On the extracted parasitics of the routed database: setup -123.4 ps, hold -45.2 ps, 910 pins over
their slew limit; mean clock arrival of the 16,731 registers on ``clk`` 895.2 ps at SS (late
derate included).

Clock step
==========

``flow/scripts/top_eco_clocks.tcl``, before any estimate of parasitics:

- Clock-pin slew over 50 ps at SS on 30 registers, nearly all far from the rest of their leaf
  (up to 179.6 ps, ``gen_feed[2].u_feed/lanes_q[4]``): 14 moved to a nearer leaf of the same
  root within 15 um, and 16 with no such leaf (the event counters and reset registers under the
  result path's and control's leaves) got a buffer of their own beside them.
- Port registers: 1,609 cells on the top's port paths on 143 leaves; 37 leaves, whose port
  registers ran 31 to 83 ps early on average at SS, got 100 buffers ahead of their leaf buffer
  (one to five each).

Repair
======

::

    clock gate u_lookup_core/u_update/u_buffer_icg/u_icg: ICGx1_ASAP7_75t_SL, enable from one AO21,
        slack -22.6 ps before, 47.9 ps after
    repair_design: 2,769 slew violations (15% margin), 915 cells resized, 272 buffers
    repair_timing -setup (margin 5 ps): 83 endpoints, 69 cells resized (33 to a faster Vt), 1 clone;
        setup +5.1 ps
    repair_timing -hold (margin 10 ps): 212 endpoints; hold -6.7 ps left (RSZ-0064)
    after the timing repairs: 192 pins over their slew limit
    repair_design again: 1,810 nets within the margin, nothing changed; 192 pins left
    delay cells of the stage's own: 4 hold endpoints (-6.7 to -0.6 ps, setup slack 150 ps and more)
    midpoint buffers: 162, on the nets of the 192 pins
    changed or new cells: 1,717; nets routed again: 3,240

The hold repair inserted 2 cells, against 238 in the earlier ECO run without the clock step: the
worst hold endpoints of top-s3 were the lane front's, from ``key_q`` (a port register on an early
leaf) to ``fe_key``, and the leaf buffers moved ``key_q``'s clock later.

The 192 pins lie on the key broadcast in the band around y = 220 um: inputs of its repeaters
(``wire*`` cells, BUFx16f, 90 to 140 um from the repeater before them), of the inverters' loads
40 to 70 um away, and of the feed registers it reaches, with up to 568 ps of slew on the
extraction against 320 ps. The resizer estimates such a net with its own wire model, reads
no violation, and inserts nothing, so the stage puts a buffer halfway between each such net's
driver and its loads over the limit.

The incremental global route of the 3,240 nets took 28 minutes on one thread, against about two
minutes for the 2,992 nets of the earlier run; the midpoint buffers' nets lie in the band's most
congested gcells.

Detailed route (stopped by the router)
======================================

The detailed router (12 threads) kept the wires of the nets that the ECO had not touched and
worked over the whole die::

    pass 0   42,310 violations   28.8 min   peak 37.5 GB
    pass 1    2,745 violations   41.6 min   peak 38.0 GB
    pass 2   stopped at 60% of the die (2,415 violations) after 9.6 min:
             [ERROR DRT-1231] Pin u_result_path/g_bucket\[0\].u_resp_regs/g_bank\[0\].value_q\[68\]$_DFF_P_/SE
             does not have access point

The pin is a scan enable of a net that the ECO had not touched. The session's database was not
written, so the run left no result; ``5_route.odb`` is still top-r4's route. The stage now saves
its database with the new guides before the detailed route (``5_4_eco_guides.odb``) and destroys
every net's wires there, keeping the guides, so that the router routes the whole die from the
guides as the route stage does; run top-e2 is that stage.
