==========================================================
bank-r7 to bank-r9: hold at the SRAM inputs from a rebuild
==========================================================

Three routes of ``hlu_bank``, each rebuilt from synthesis in a clean checkout with four
threads (``make bank-synth`` to ``make bank-views`` with ``BANK_CORES=4``), each followed by
``make signoff-bank JOBS=4``. They follow run make-signoff-1, whose rebuilt partition missed
hold at two SRAM address pins.

Cause
=====

The partition's input paths to the SRAMs launch from the port budgets' reference register
and are captured at the SRAM's own clock tap, which stands about 100 ps earlier in the tree.
The two clock paths get no common-path credit, so an error in the estimate of the register
tree is not cancelled as it is between two registers. In the database of make-signoff-1, the
hold of ``look_row[3]`` at ``g_key_macro[2]`` read 13.2 ps at global route and 2.3 ps once
routed and extracted, read one corner at a time::

    global route   ref 126.06  data 50.32  SRAM clock 105.20  slack 13.19
    extracted      ref 118.37  data 44.54  SRAM clock 102.64  slack  2.27

The reference register's clock came out 7.7 ps earlier and the port-to-macro wire 5.8 ps
faster, while the SRAM's short tap moved 2.6 ps. Over the twelve SRAM inputs with less than
30 ps of hold slack, extraction read 4.7 ps less hold on average and up to 15.9 ps less
(``addr_in[6]``), against 0.9 ps more on average at the registers. Sign-off then read up to 4.8 ps less again
at the SRAM pins, 2.1 ps of it from the clock port's driving cell, which only sign-off sets
and whose early and late delays get no common-path credit against the reference register.
From global route to sign-off the address pins lost up to 20.6 ps, so the 10 ps margin of
every repair left them 2.5 ps short.

The flow's own final report reads the parasitics once for both corners. It gave -3.35 ps at
that pin, where the same parasitics read for each corner give +2.27 ps, so its hold figure
at FF is not a guide at this scale.

bank-r7
=======

The repair after global routing now gives the five SRAM clock pins 28 ps of hold
uncertainty in place of the clock's 8 (``PRE_GLOBAL_ROUTE_TCL``), which asks 30 ps of hold
at every SRAM input, and gives them back the clock's own after it
(``POST_GLOBAL_ROUTE_TCL``), so that the routed stages, the final report and the views see
the constraints unchanged. The repair took 46 hold buffers in place of 31. Sign-off read
13.3 ps of hold at the worst SRAM pin, but one output missed setup::

    fail output_setup/func/SS: -0.001948 ns (at least 0), resp_way[0]$_DFF_P_/QN to resp_way[0]

The flow had read +6.0 ps on that path. Its budgets counted from ``resp_value[122]``, picked
by ``at_mean_arrival`` when the post-tree hook started, before the same hook moved the SRAM
taps and 21 leaf buffers. On the routed layout that register sat 5.6 ps (SS) and 4.9 ps (FF)
after the registers' mean, and every port path took that as slack. A register picked after
those moves, on the same placement parasitics, sat 2.2 ps before the mean at SS and on it at
FF.

bank-r8
=======

The post-tree hook sources the constraints only after the taps and leaves have moved, so the
budgets count from ``g_lane[0].key_q[46]``. Setup and hold both passed in sign-off, and one
scan pin broke the slew limit::

    fail slew/func/SS: 1 pins over; worst write_action_q[4]$_DFF_P_/SI 0.3288 ns (at most 0.32)

The pin ends a long scan hop from ``g_lane[0].key_q[47]``. Global routing had estimated
239 ps there, under the 272 ps that the slew margin of 15% aims at, and extraction read 37%
more. Over the flop pins above 150 ps, extraction read 22% more on average.

bank-r9
=======

The slew margin is 30% for every repair. The repairs after the tree and after global routing
then took 0.5% more standard-cell area, and the budgets counted from ``resp_value[92]``.
The hold repair after global routing left the chip enable of ``g_key_macro[1]`` at -2.4 ps
of setup in the flow's estimate, and detailed routing converged to no violations in
24 minutes. Sign-off passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: cell_area_um2=2291 wire_length_um=2.4853e+05 power_mw=34.967 setup_slack_ns=0.000233
             hold_slack_ns=0.005389
    SIGNOFF PASS hlu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst hold is now on a scan hop (``resp_value[118]/SI``, +5.4 ps), and the SRAM inputs
keep at least 19.2 ps. Setup passed by 0.23 ps on the key clock gates' enables from
``look_op``, which remain the partition's tightest path. The figures went to
``runs/signoff.csv`` from a second run with ``--record``.

Flow figures are read on the flow's own extraction, each corner in a session of its own,
unless marked as the final report. Setup is at SS and hold at FF unless a corner is given.

====================================  ==============  ============  ===========  =======
figure                                make-signoff-1  bank-r7       bank-r8      bank-r9
====================================  ==============  ============  ===========  =======
flow, global route: setup WNS (ps)    -5.07           +7.17         +3.30        -2.42
flow, global route: hold WNS (ps)     +10.02          +10.02        +10.02       +10.01
hold buffers after global route       31              46            47           47
flow, routed: setup WNS (ps)          +4.96           +6.03         +5.03        +2.40
flow, routed: hold WNS at SS (ps)     +25.37          +26.45        +17.52       +27.00
flow, routed: hold WNS at FF (ps)     +2.27           +8.86         +4.45        +6.34
flow, final report: hold WNS (ps)     -3.35           +7.12         +1.11        +5.14
sign-off: setup WNS at SS (ps)        +0.83           -1.95         +1.85        +0.23
sign-off: hold WNS at SS (ps)         +23.2           +23.1         +13.0        +26.3
sign-off: hold WNS at TT (ps)         +11.6           +16.7         +7.1         +13.0
sign-off: hold WNS at FF (ps)         -2.50           +4.79         +1.24        +5.39
sign-off: worst SRAM input hold (ps)  -2.50           +13.3         +17.7        +19.2
sign-off: pins over their slew limit  0               0             1            0
router violations                     0               0             0            0
standard-cell area, flow (um2)        2,358.9         2,360.0       2,360.0      2,370.9
sign-off verdict                      FAIL (slack)    FAIL (slack)  FAIL (slew)  PASS
====================================  ==============  ============  ===========  =======

The views of bank-r9 were written one corner a session from its final database with the
constraints less their driving cells, and checked::

    views: fast at 0.77 V, longest clock-to-output 309.8 ps, 1225 pins
    views: typical at 0.70 V, longest clock-to-output 405.2 ps, 1225 pins
    views: slow at 0.63 V, longest clock-to-output 575.8 ps, 1225 pins

The partition's own scripts of ``make signoff`` passed on the final database of bank-r9::

    floorplan check hlu_bank: 15 checks, 0 failed
    scan flush hlu_bank: 1 chains, 0 failed, 3232 shift cycles in 16 s
    PASS SLVT share hlu_bank: 0.00%, limit 25%

The placed views (``make bank-abstract``) are now written the same way, from the placed
database's constraints less their driving cells. They were written once for bank-r9, and
the routed views stayed in place.

Not run
=======

Flat timing with the top, where hold inside the partition reads a few picoseconds worse,
was not run, since no routed top of this RTL exists, and no top was placed against these
views. The top's flow and its ``make signoff`` steps were not run.
