===================================
bank-r2: scan enable split, routed
===================================

The second route of ``hlu_bank``, from the clock tree again, with the scan enable's leaf
nets split to at most 32 loads by the post-tree repair. The split took 36 buffers in 22 nets.
Global routing had no overflow and 0.42 ps of setup slack, and detailed routing converged to
no violations in 18.5 minutes. No pin was over its slew limit after extraction.

Three misses were left, and the sign-off timing checks (``signoff run ... --only timing``)
showed all of them::

    fail output_setup/func/SS: -0.003171 ns, resp_hit[1]$_DFF_P_/QN to resp_hit[1]
    fail slew/func/TT: 79.846 ps (at most 60), write_key_q[94]$_DFF_P_/CLK; 15 of 1209 pins over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

The output path is a response register, an inverter and the port buffer, 161.7 ps of data
path against 170 ps. Global routing had shown it met, and extraction took about 2.4 ps. The
flow now repairs setup to a margin of 10 ps (``SETUP_SLACK_MARGIN``), as it does hold.

The clock slew came from the write clock's tree. The tree builder spreads its leaf buffers
evenly over the region of a gated clock's registers, and the write registers stand in two
groups, at the pin edge and beside the SRAMs. Some leaf buffers were left at their branch
points, up to 45 um from their ten registers. A minimum cluster diameter of 20 um for the
tree builder left the tree unchanged. The post-tree hook now moves such a leaf buffer to the
median of its registers, and a register that is then still over 20 um from its leaf goes to
a nearer leaf of the same gate and depth, or to a new leaf beside it on the same branch.

The scan stitch connects the chain's last flop straight to ``scan_out``, so the post-tree
hook now puts a buffer on that port.

===============================  ==============  ==============
figure                           bank-r1 routed  bank-r2 routed
===============================  ==============  ==============
setup WNS at SS (ps)             -12.69          -1.95
setup TNS (ps)                   -251.8          -4.84
hold WNS (ps)                    +2.12           +5.49
pins over their slew limit       72              0
clock-pin slew at TT (ps)        not read        79.8
port register skew at SS (ps)    not read        20.5
global-route overflow            0               0
router violations                0               0
standard-cell area (um2)         2,356           2,359
===============================  ==============  ==============

The routed figures come from the flow's extraction read for each corner, except the clock
slew and port skew, which come from the sign-off timing checks. Only the timing group of the
sign-off was run on this layout.
