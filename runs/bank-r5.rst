========================================
bank-r5 and bank-r6: port buffers, slew
========================================

Two routes of ``hlu_bank`` that closed the sign-off timing. bank-r6 is the layout that was
signed off, and its GDS and views replaced those of bank-r4 in ``build/hlu_bank/views``.

bank-r5
=======

The post-tree hook now moves every port buffer that stands over 10 um from its pin back
beside it, which took 108 buffers, so that ``look_op`` no longer reaches its buffer over
23 fF. A register whose hold repair stays short of its margin gets a delay cell of its own
on its input pin before a second hold repair, since ``wr_way`` feeds both its write register
and the SRAM write-enable decode, and the decode's setup left no room on the shared wire.

Two other changes were judged at global route and dropped. Feeding the SRAM clock taps from
the branch 140 ps ahead of the mean, in place of 110, made the SRAMs 60 to 90 ps early and
left the far SRAM's write and chip enables 12 ps short of setup. Hanging a stray register on
the branch above its leaf gave it 165 ps of clock slew and 307 ps of latency against a mean
of 213 ps.

Sign-off timing met setup (+5.2 ps) and hold (+5.5 ps), but four pins were over their slew
limit at the slow corner::

    fail slew/func/SS: 4 pins over; worst g_lane[0].key_q[26]$_DFF_P_/SI 0.3638 ns (at most 0.32)

bank-r6
=======

The same scripts with a slew margin of 15% (``SLEW_MARGIN``) for every repair, since
extraction read up to 14% more slew than the global-route estimate on those scan and input
nets. The repair after the tree split one more net, and the repair after global routing
seven more, with 14 buffers. Detailed routing converged to no violations in 16 minutes, and
the sign-off timing group passed::

    setup_slack_ns=0.004285 hold_slack_ns=0.000248 clock_skew_ns=0.040 port_skew_ns=0.0267 clock_slew_ps=22.2

Stage figures of bank-r6 (setup at SS, hold at FF; the tree and global-route figures are the
flow's, with its 10 ps margins, and the routed ones are sign-off's):

==================================  ==========  ==============  ==============
figure                              tree        global route    routed
==================================  ==========  ==============  ==============
setup WNS (ps)                      +10.2       -2.9            +4.3
setup TNS (ps)                      0           -2.9            0
hold WNS (ps)                       +10.0       +10.1           +0.2
global-route overflow               not run     0               0
router violations                   not run     not run         0
standard-cell area (um2)            2,360       2,367           2,367
runtime (min)                       1           2               17
==================================  ==========  ==============  ==============

==================================  ==============  ==============  ==============
sign-off figure                     bank-r4         bank-r5         bank-r6
==================================  ==============  ==============  ==============
setup WNS at SS (ps)                +0.05           +5.2            +4.3
hold WNS (ps)                       -0.83           +5.5            +0.25
pins over their slew limit          0               4               0
clock-pin slew at TT (ps)           19.1            22.1            22.2
port register skew (ps)             26.2            30.3            26.7
==================================  ==============  ==============  ==============

The hold slack of bank-r6 is 0.25 ps, on the input paths to the SRAM address pins. The flow
repairs them to 10 ps against its own reference register, picked after the tree, and
sign-off picks its reference before parasitics are read, so the two can differ by about
10 ps on a port path.

Sign-off of bank-r6
===================

The whole sign-off (``signoff run signoff/hlu_bank.toml -j 6 --record --out
build/bank_so/full``) took 8 minutes and ended SIGNOFF OPEN: 26 checks passed, and
gate-level simulation is open. DRC ran on 44 of the die's 220 windows and found nothing
beyond the stock blocks' rules, and LVS, routing, the grid and the static drop (0.43%, 2.99 mV against 1%)
passed. The figures went to ``runs/signoff.csv``.

Gate-level simulation failed in all 24 runs, on the synthesized netlist as on the final one,
and only from the random starts seed1 and seed3::

    [2.0 ns] %Error: hlu_gather.sv:101: Assertion failed in hlu_tb.dut.u_result_path.u_gather.zero_while_idle

The assertion belongs to the top's gather stage and fires in the second cycle, before the
synchronised core reset has acted, so the partition's layout is not involved. It stands in
``signoff/pending``. The bench in RTL and the runs from seed2 and from all ones pass.
