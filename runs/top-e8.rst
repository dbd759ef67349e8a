=================================================
top-e8: first ECO stage on top-r7's routed top
=================================================

The first ECO stage ran on top-r7's routed database (``5_route_pre_eco.odb``) at commit c2c21db, by
the commands of ``make do-top-eco`` and then ``make do-top-final``, in the clone of top-r7 (not from
a clean checkout).

Partition master
================

``top_eco_views.tcl`` gave the eight partition instances the master of bank-r11's LEF and removed
the 48 obstructions that top-r7 had added in their place::

    views: 8 partition instances take the master of .../build/hlu_bank/views/hlu_bank.lef
    views: 48 of the top's obstructions over the partitions removed
    views: obstruction M1 1039 1057 92627 212760

Before the ECO
==============

The extraction of that database read, with both corners on the one SPEF::

    5_route_eco_in.odb: setup -84.5 ps, hold -76.6 ps, 548 pins over their slew limit

The hold figure and the slew count are sign-off top-s11's; its setup figure was -68.7 ps.

The ECO's edits
===============

The clock edits read the routed tree at SS (mean arrival 755.8 ps over 16,731 registers). Port
registers' leaves ran up to 91 ps early, mostly the lane fronts', and 55 leaves took 160 buffers
ahead of their leaf buffer; registers with a slow clock pin were moved to a nearer leaf (38) or
given a buffer of their own (23), among them ``gen_feed[2].u_feed/inject_q`` (163.4 ps)::

    clocks: 38 registers moved to a nearer leaf, 23 given a buffer of their own
    clocks: leaf clknet_leaf_30_clk_regs, 20 port registers -87.5 ps early on average (-88.2 to -86.9), 5 buffers ahead of clkbuf_leaf_30_clk_regs
    clocks: 160 buffers ahead of 55 leaves
    clock gates with a late enable: 0

The resizer then inserted 903 slew buffers in 856 nets, resized 81 cells for setup (69 of them to a
faster threshold voltage) and inserted 807 hold buffers; a last slew repair and 71 midpoint buffers
followed::

    after timing repair: setup -3.5 ps, hold 6.1 ps, 80 pins over their slew limit
    hold endpoints short after repair: 0, given a delay cell: 0
    slew: 71 buffers on nets with pins over their limit, 0 pins left as they are
    changed or new cells: 2105, locked: 86224
    nets routed again: 3754

Legalisation moved no cell more than 13.7 um.

Route
=====

The first start took the touched nets into an incremental global route, as the first ECO stage had
done on earlier layouts. It was still in that route after 1 h 52 min on one thread and was stopped
(the edits above, read again, repeated to the tenth of a picosecond). The stage now routes the
touched nets with a plain global route by default (``HLU_ECO_ROUTE``, as the second and third ECO
stages do), which took 1 min 26 s and ended without overflow, with the guides of the 2,776 clock
nets that the ECO left alone put back::

    Total         19532673        175528            0.90%             0 /  0 /  0
    clock guides: 80326 guide boxes restored

Every net's wires were then destroyed (85,255 nets), and the detailed router, started in the same
session, stopped while reading the guides::

    [ERROR DRT-0222] Pin clk_balance_121/Y is not visited by any guide

A start of the route alone in a session of its own, from the database that the stage wrote with its
guides (``5_4_eco_guides.odb``), stopped the same way. On that database the net of
``clk_balance_121``, one of the band's balance buffers, had its driver as its only pin and 71
guides: the clock edits had moved the buffer's one register to another leaf. No other buffer or
inverter was left so; the update buffer's gate keeps its former OR without a load, as designed.
Buffers and inverters left without a load are now removed before legalisation
(``top_eco_dangling.tcl``, sourced by ``top_eco_route.tcl``), and ``make do-top-eco-droute`` runs
the route again from the guides' database with the same removal (``top_eco_droute.tcl``)::

    dangling: clk_balance_121 (BUFx4f_ASAP7_75t_L) drives no load; removed with clk_balance_121_net
    dangling: 1 buffers and inverters without a load removed

That route started at 18:24 UTC on twelve threads and passed the guides. It converged to no
violations in nine passes, 2 h 2 min 39 s at a peak of 32.6 GB::

    violations after each pass: 48,927  13,159  10,634  526  58  13  6  6  0

After the route
===============

The stage's extraction of the routed database (``5_eco_after.spef``, both corners on one SPEF, flow
SDC) read::

    5_route.odb: setup -20.0 ps, hold -31.1 ps, 14 pins over their slew limit

against -84.5 ps, -76.6 ps and 548 pins before the stage. The worst setup endpoints are an
arbiter's row register (``u_lookup_core/g_bank[6].u_arbiter/row_q[5]``, -20.0 ps, timed by the
flow against the arbitration loop's own 810 ps bound) and the update path's reservation and
bank-open registers (-14.7 to -15.5 ps). The worst hold endpoint is at the fast corner, the reset
synchroniser's first stage (``u_control/u_reset_tree/u_core_sync/first_q``, -31.1 ps); the rest
are within -7.0 ps, and at the slow corner within -2.0 ps. The ECO's own reading before its route
(setup -3.5 ps, hold +6.1 ps) came from the resizer's estimates for the nets it changed.

Final and GDS
=============

``make do-top-final``'s commands wrote the final database and report; its GDS merge then stopped
in KLayout::

    ERROR: RuntimeError: Duplicate MACRO name: hlu_bank (inside MACRO) (line=8, cell=, file=hlu_bank_views.lef) in Layout.read

The merge reads every LEF beside the DEF, and the copy of the partition LEF that
``top_eco_views.tcl`` had read as a library of its own was still there. With the copy removed, the
GDS merge ran again and passed (31 s); the script now deletes its copy once it has read it.

The flow's final report (``6_finish.rpt``, slow and fast corners) read::

    wns max -19.99    tns max -188.17
    setup violation count 15, hold violation count 16
    max slew violation count 14, max cap violation count 0

The layout picture is ``runs/hlu_e8_routed.png``.

Sign-off (top-s12)
==================

``signoff run signoff/hlu.toml -j 12 --record --out build/signoff/top-s12``, with the partition's
passing run (bank-s4) under ``build/signoff/hlu_bank``. Passed: lock, size, design, structure,
bench, equivalence, crossings, placement, coverage, grid, macros (the partition master now equals
its LEF), mutants, RTL, gate-level simulation, power, parasitics, corners, LVS, IR, constraints,
exceptions, clocks (16 of 16: port skew and clock-pin slew at every corner), SDC and DRC on its
sample, routing (6 of 6), levels (the partition's run bank-s4 on the same GDS) and goals. The
verdict line::

    SIGNOFF FAIL hlu (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the run wrote its 19 figures to ``runs/signoff.csv`` in place of top-e5's. Failed
or open::

    slack       setup/func/SS -2.7 ps, wr_action[3] to gen_feed[0].u_feed/action_q[3]; 1 of 42,401 endpoints
                hold/func/SS -7.7 ps, upd_key[1] to u_lookup_core/u_update/wr_key[1]; 3 endpoints
                hold/func/TT -16.8 ps and hold/func/FF -38.7 ps, rst_n to u_control/u_reset_tree/u_core_sync/first_q;
                1 and 17 endpoints; the same in shift mode
    electrical  slew at SS: 14 pins over 320 ps, worst gen_bank[2].u_bank/look_row[2] 412.8 ps; 6 at TT and 6 at FF
                (open: listed in signoff/pending)

From sign-off top-s11 on top-r7 to top-s12: setup -68.7 to -2.7 ps (81 endpoints to 1), hold at SS
-76.6 to -7.7 ps (761 to 3), at FF -24.9 to -38.7 ps (223 to 17, now on the reset input), port
skew and clock-pin slew from fail to pass, slew pins at SS from 548 to 14.

The remaining hold misses at TT and FF start at the reset input ``rst_n`` and end at the first
stage of the core reset synchroniser, which the ECO's hold repair, reading the flow's constraints,
did not see short; the SS hold misses are on update-port inputs. A further ECO round, with delay
cells on those inputs and buffers on the 14 slow nets, has not been run: each round of this stage
routes the whole die again (about 2 h).

``make scan-flush-top`` on this layout: ``scan flush hlu: 23 chains, 0 failed, 3232 shift cycles
in 1090 s``.
