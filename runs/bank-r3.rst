====================================
bank-r3: every leaf buffer relocated
====================================

The third route of ``hlu_bank`` moved every leaf clock buffer of the tree to the median of its
registers, re-hung registers that were still over 20 um away to the nearest leaf with the same
clock source, and buffered ``scan_out``. The flow repaired setup to a 10 ps margin. This run
still gave the tree builder a cluster diameter of 20 um, which had left the tree unchanged in
a trial and was dropped afterwards. Global routing had no overflow and 6.1 ps of setup
slack, and detailed routing converged to no violations in 17 minutes.

The clock slew and the port buffer were mended, and the sign-off timing checks showed two new
misses::

    fail port_skew/func/SS/clk: 0.065349 ns (at most 0.05), resp_hit[3]$_DFF_P_/CLK at 0.1641, mean 0.2294
    fail setup/func/SS: -0.00411 ns, look_op[1] to g_lane[7].u_key_icg/u_icg/ENA; 5 of 3118 endpoints miss

"Same clock source" had been read as the gate or port above the branch, so four response
registers were moved from the long branch of the ungated tree, which runs through five delay
buffers, to a leaf of its short branch, 65 ps earlier. Moving all 106 leaf buffers also made
each leaf's input wire longer, and the registers' mean arrival at the slow corner went from
221.5 to 229.4 ps. The key clock gates of lanes 4 to 7 stand near the root, 110 ps ahead of the
mean, so their enables from ``look_op`` lost that time and missed by up to 4.1 ps.

For bank-r4 only the 21 leaf buffers that stand over 10 um from the median of their registers
are moved, and a register is re-hung only to a leaf of the same gate and depth.

==================================  ==============  ==============
figure                              bank-r2 routed  bank-r3 routed
==================================  ==============  ==============
setup WNS at SS, sign-off (ps)      -3.2            -4.1
hold WNS, sign-off (ps)             +3.6            +3.5
clock-pin slew at TT (ps)           79.8            55.3
port register skew at SS (ps)       20.5            65.3
ports without a buffer              1               0
global-route overflow               0               0
router violations                   0               0
==================================  ==============  ==============

Only the timing group of the sign-off was run on this layout.
