=================================================
top-s1: first full sign-off of the top (top-r1)
=================================================

``signoff run signoff/hlu.toml -j 8`` on the dirty GDS of run top-r1, from a checkout of commit
d4326f6, whose RTL the layout was built from (the frozen RTL adds only the kept module of run
eco-trial). The partition's own run on the same commit (``build/signoff/hlu_bank``) ended
SIGNOFF PASS with the figures of bank-s1, for the check of levels. The run was made to see every
class of violation at the top, as the layout is known to be far from closed.

Checks that passed: lock, size, placement, design, equiv, rtl, bench (16 of 16), coverage,
mutants, gatesim (24 of 24, every bench run on the top's netlist from all-ones and random
starts), grid, power, parasitics, corners, ir, constrained, exceptions and sdc.

Checks that failed::

    FAIL  structure    fail unread_input: 18 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 429 crossings with no [[crossing]] entry
    FAIL  macros       fail lef/hlu_bank: 8 differences from the LEF that the layout was made with
    FAIL  electrical   fail slew/func/SS: 6882 pins over; worst gen_feed[1].u_feed/_1138_/Y 1.324 ns (at most 0.32)
                       fail capacitance/func/SS: 418 pins over; worst gen_feed[1].u_feed/_1138_/Y 82.89 fF (at most 46.08)
    FAIL  slack        fail setup/func/SS: -0.15643 ns, wr_action[6] to gen_feed[0].u_feed/action_q[6]; 63 of 42401 endpoints
                       fail output_setup/func/SS: -0.082873 ns, to scan_out[4]
                       fail hold/func/FF: -0.14238 ns, gen_feed[0].u_feed/key_q[529] to key_q[525]/SI; 3934 of 42400 endpoints
    FAIL  clocks       fail slew/func/TT: 378.22 ps (at most 60), gen_feed[0].u_feed/key_q[514]$_DFF_P_/CLK; 169 of 16870 pins over
                       fail port_skew/func/FF/clk: 0.0593 ns (at most 0.05); 4 of 1512 port registers over
    FAIL  lvs          fail shorts: 926 shorts: VDD to VSS to _084_ to bank_lanes[2], ...
    FAIL  drc          fail rule/M4.AUX.3: 798 of 'M4 may not bend'; fail rule/M4.S.1: 706 of 'Min. vertical spacing
                       between M4 : 24nm'; M3.W.1: 6; M2.S.6: 1 (3 of 20 items passed, 57 minutes)
    FAIL  routing      Lef58EolKeepOut on M2 (2,844), M3 (1,292) and M4 (2,381), cut spacing on V3 to V6, cut shorts
    ERROR record       runs/signoff.csv has no row for hlu: run once with --record, and commit it
    SIGNOFF FAIL hlu (not signed off): 20 passed; failed: structure, crossings, macros, routing, drc, lvs,
      slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The levels check passed on the partition's run of the same commit, and the goals passed. The run
took 62 minutes at 8 jobs, 57 of them in the DRC deck over 572 windows.

Causes and what was done
========================

- structure and crossings were gaps in the top's configuration, not in the design. The 18
  unread inputs are ``paddr[1:0]``, which the register map ignores, and ``pwdata[31:16]``, since
  no register has a writable field above bit 15; they are now listed with that reason. The
  crossings are the status and handshake synchronisers, the core's out-of-reset flag, and the
  configuration, counter select and snapshot that stay held across their handshakes; with them
  named, ``--only crossings`` passes 8 of 8 on the same layout.
- macros: the top was placed with an earlier abstract of the partition, whose obstructions start
  48 nm further west than those of the views written from the signed-off partition. The next
  placement of the top reads the current views.
- electrical, slack and clocks come from the clock tree and the route of top-r1: long leaves
  (bounded in top-c3), the flow's repair after global routing skipped, and the detailed route
  stopped after two passes.
- lvs, drc and routing: the 926 shorts, VDD to VSS among them, and the spacing and bend misses
  are the router's violations left in the layout.
- record: no row for the top is kept in ``runs/signoff.csv`` while its layout is this far from
  closed.

The remaining misses are listed in ``signoff/pending``. The ECO stage was not run on the top.

The project's own scripts
=========================

``make signoff`` then ran the project's own steps alone on these results, with the build lists
emptied (``SIGNOFF_BANK_BUILD= SIGNOFF_TOP_BUILD=``) and the two sign-off runs left out of its step
list, since they had just run: it read the top's routed database and sign-off's netlists and
parasitics of both levels, on commit ac3d1df::

    floorplan-bank           pass
    floorplan-top            pass
    scan-flush-bank          pass
    scan-flush-top           pass
    vt-share-bank            pass     PASS SLVT share hlu_bank: 0.00%, limit 25%
    vt-share-top             pass     PASS SLVT share hlu: 19.69%, limit 25%
    flat-timing              FAIL     PASS port skew shift slow; FAIL flat timing shift slow: 5 groups with
                                      negative slack; PASS port skew shift fast; FAIL flat timing shift fast: 7 groups
    reset-x                  pass     PASS reset X run (elaborated)
    reset-x-bad              pass     (four bad inputs rejected)
    vt-share-bad             pass     FAIL SLVT share hlu_bank: 33.33% is over the specification's 25%
    flat-timing-bad          pass     FAIL flat timing func slow: 18 groups with negative slack
    port-skew-bad            pass     FAIL port skew func slow: 9 level and clock pairs over the limit

Flat timing, with every partition's netlist and parasitics under its instance, shows what the
partitions' views hide: the partitions' registers are clocked 621 to 741 ps at SS, against a mean
of 599 ps for the band's registers, so the port registers of six partitions are 84 to 135 ps
from the band's mean (limit 50 ps) and setup into partitions 2 to 7 misses by up to 577 ps::

    group                  check    worst_ps       tns_ps  violators
    hlu                    setup      -156.4      -3727.1         79
    gen_bank[3].u_bank     setup      -447.9      -8358.5         89
    gen_bank[5].u_bank     setup      -576.5       -616.7          2
    hlu                    hold        -86.1       -894.3         36
    gen_bank[0].u_bank     hold        -67.6       -631.7         21

The partition trunk was balanced on placement estimates; its taps run up to 266 um from their
buffers to the partitions' clock pins, and routed they arrive far later. The trunk has to be
balanced again on routed parasitics, or its taps placed at the pins.

Hand-off views
==============

``make top-handoff`` wrote the top's LEF and its Liberty views, one session a corner, from the same
final database, and the views check passed::

    views: fast at 0.77 V, longest clock-to-output 801.6 ps, 1559 pins
    views: typical at 0.70 V, longest clock-to-output 1012.6 ps, 1559 pins
    views: slow at 0.63 V, longest clock-to-output 1393.4 ps, 1559 pins
    views check: passed

The clock-to-output figures carry the top's clock insertion of about 600 ps and the dirty route,
so these views show that the target works, not what an integrator can use.
