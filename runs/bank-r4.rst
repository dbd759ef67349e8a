==================================
bank-r4: first hand-off views
==================================

The fourth route of ``hlu_bank``. Only the 21 leaf clock buffers that stood over 10 um from
the median of their registers were moved. A register still over 20 um from its leaf went to
a nearer leaf of the same gate and depth, or, where none was near, to a new leaf beside it on
the same branch, which served the two ``write_way_q`` registers that stand beside the SRAMs.
Global routing had no overflow and 1.3 ps of setup slack, and detailed routing converged to
no violations in 17 minutes.

The GDS and the routed timing views of this run went to ``build/hlu_bank/views``
(``make bank-views``). Each corner was written in a session of its own from the final
database, its extraction and its constraints without driving cells, and the three views were
checked against the database (outline, 1,225 pins, voltage and clock-to-output order) before
they were moved in together::

    views: fast at 0.77 V, longest clock-to-output 306.1 ps, 1225 pins
    views: typical at 0.70 V, longest clock-to-output 400.5 ps, 1225 pins
    views: slow at 0.63 V, longest clock-to-output 569.0 ps, 1225 pins

The sign-off groups timing, layout, logic and decks were run. Every check of layout, logic and
decks passed, DRC and LVS included, and so did the clock tree checks. One hold check missed::

    fail hold/func/FF: -0.00083 ns, look_row[7] to g_key_macro[2].u_sram/u_macro/addr_in[7]

The flow had repaired that path to its 10 ps margin at global route. Its three cells give
45.7 ps, and the SRAM's clock arrives only 11.5 ps ahead of the reference register at the fast
corner, against about 45 ps at the slow one. Sign-off picks its reference register when it
reads the constraints, before the parasitics, and the flow picked its own after the tree, so
the two budgets for a port path can differ by several picoseconds.

The key clock gates' enables were met by 0.1 ps. ``look_op`` reached its port buffer 50 ps
after the pin over 23 fF, because placement had pulled the buffer toward its loads.

=================================  ==============  ==============
figure                             bank-r3 routed  bank-r4 routed
=================================  ==============  ==============
setup WNS at SS, sign-off (ps)     -4.1            +0.05
hold WNS, sign-off (ps)            +3.5            -0.83
clock-pin slew at TT (ps)          55.3            19.1
port register skew (ps)            65.3            26.2
global-route overflow              0               0
router violations                  0               0
DRC, LVS                           not run         pass
static drop (%)                    not run         0.43
=================================  ==============  ==============

The function group (bench, coverage, mutants, gate-level simulation) was not run on this
layout.
