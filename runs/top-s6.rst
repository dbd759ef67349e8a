=====================================================================
top-s6: full sign-off of top-e4's final stage (the third ECO stage)
=====================================================================

``signoff run signoff/hlu.toml -j 8 --out build/signoff/hlu_e4`` in the main checkout at commit
7f306af (the flow of commit d0fe877), on the final database and GDS of run top-e4, with the partition views of bank-r6
and that partition's own sign-off run (SIGNOFF PASS) in ``build/signoff/hlu_bank``. It is the
top's first full sign-off since top-s3, which read the layout before any ECO stage.

The run ended after 78 minutes (10:37 to 11:55) at 8 jobs::

    SIGNOFF FAIL hlu (not signed off): 27 passed; failed: slack; open: electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

The checks in order of their ending::

    PASS  lock, size, crossings (8 of 8), design, structure, equiv, placement, bench (16 of 16),
          coverage, grid, macros, rtl, gatesim (24 of 24), mutants, power, parasitics,
          corners (11 of 11), lvs, ir, exceptions, clocks (16 of 16), constrained (19 of 19),
          sdc (21 of 21), routing (6 of 6), drc (3 of 3), levels, goals
    OPEN  electrical   slew/func/SS: 3 pins over; worst
                       u_result_path/g_bucket[1].u_resp_regs/_7355_/A 0.4545 ns (at most 0.32),
                       u_result_path/g_bucket[1].u_resp_regs/hold20261/Y 0.4471 ns, wire2438/A
                       slew/func/TT and FF: 1 pin over, wire2438/A 0.3834 and 0.3763 ns
                       (the same in the shift mode; capacitance met at every corner)
    FAIL  slack        30 of 31 items passed; the one that failed: "nothing fails under the
                       pending row hlu:slack: remove the row"
    OPEN  record       runs/signoff.csv has no row for hlu

Every timing item of the slack check passes: setup and hold in both modes at every corner. The
check failed only because ``signoff/pending`` still listed the top's setup miss of top-s5; the
row has been removed since. Its figures::

    setup  SS +5.1 ps (scan_in[13] to u_control/u_counters/gen_counter[3].count_q[20]/SI),
           TT +108.5 ps, FF +158.9 ps; shift mode +4.41 ns at SS
    hold   SS +5.5 ps, TT +11.7 ps, FF +1.8 ps (u_key_bcast lane 5's lane_key_q[20] to
           gen_feed[2].u_feed/key_q[580]); the same in the shift mode

Other figures of the run::

    clocks: port-register skew 40.5 ps (limit 50), clock-pin slew 40.2 ps at TT (limit 60)
    ir: 1.65% (11.6 mV), static, supplies at the 104 pin shapes on M9
    drc: 0 violations on 605 of the die's 3,024 windows; 426,379 markers in 17 rules that stock
         blocks break too, not judged
    routing: 0 router violations; wire 2,676,514 um, 1,422,906 vias
    power: 343.4 mW, 279.7 mW of it in the macros (the partitions at their own run's 34.97 mW each)
    size: 82,296 placed cells at this level, cell area 15,345 um2, utilisation 58.8%

Against top-s5 (top-e3's layout), setup went from -167.5 ps on 4 endpoints to +5.1 ps, hold at
FF from +4.1 to +1.8 ps, and the slew misses at SS from 83 pins to 3. Against top-s3, the last
full run, every check that passed there passes again on the layout after three ECO stages, and
clocks now passes as well.

Flat timing across the levels on this layout
============================================

``make flat-timing SIGNOFF_TOP_OUT=build/signoff/hlu_e4 SCRIPTS_OUT=...``, in a folder of its own (both modes,
SS and FF, ``scripts/flat_timing.tcl`` of commit 5ea33f2), with the partition's netlist and
parasitics from its own sign-off on bank-r6's layout::

    func SS   setup met at every level (top +6.5 ps, partitions +25.8 ps or more); hold at the
              top -8.9 ps on 2 endpoints (TNS -17.5 ps), partitions +23.6 ps; port skew FAIL:
              partitions 5 and 7 clocked 60.3 and 69.1 ps from the mean; 1,199 pins over their
              slew limit
    func FF   setup and hold met; port skew FAIL: partitions 0 and 1, 67.2 and 55.0 ps; 616
              slew pins
    shift SS  setup met; hold at the top -8.9 ps on 2 endpoints; port skew passes; 1,199 slew pins
    shift FF  setup, hold and port skew pass; 616 slew pins

The shift mode ran for the first time on a routed layout. The two hold misses at the top are
the update port's paths into ``u_update/wr_key[101]`` (-8.9 ps) and ``wr_key[2]`` (-8.6 ps) from
the ``upd_key`` ports, which sign-off, reading the top against the partitions' views, finds met
(its worst hold at SS is +5.5 ps). The partitions' port skew and input slews are as on top-e3
(see top-s5): the third ECO stage changed neither the trunk nor the feed outputs.
