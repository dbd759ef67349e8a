=========================
top-p1: first placement
=========================

The first placement of the top with the eight partitions as hard macros, on the RTL before the
pair feed stage. The flow's detailed-placement report::

    Startpoint: u_lookup_core/u_update/wr_action[26]$_DFF_P_
    Endpoint: gen_bank[0].u_bank (rising edge-triggered flip-flop clocked by clk)
    ...  25 repeaters (BUFx16f, BUFx6f, BUFx24) ...
    2908.35   data arrival time
    -2081.58  slack (VIOLATED)

    detailedplace__timing__setup__ws -2081.58
    detailedplace__timing__setup__tns -8904540.0

Every partition input came from one register at the band centre, so each bit of the key
broadcast and the write bus was a single net to all eight partitions. The placer and the repair
threaded each such net through the partitions in turn, and bank 0, at the far west end, was
reached last after about 2.9 ns.

The fix is a register stage beside each pair of partitions (``hlu_pair_feed``) that takes the
grants, the eight lane keys, the write bus and PARITY_EN one edge after the arbitration. Every net
from the band centre then ends at one feed, and every feed drives two partitions about 50 um away.
It costs one cycle of latency (9 cycles against the limit of 11) and 4,324 flops. The update ops
and the lookups pass the same stage, so the visibility rule is unchanged, and the result path's
grant information is delayed by one register to line up with the responses.
