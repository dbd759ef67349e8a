=====================================================================
top-s10: sign-off of top-e6, stopped after its timing checks
=====================================================================

``signoff run signoff/hlu.toml -j 8 --record --out build/signoff/hlu_e6`` in the main checkout at
commit df7d70c, on the final database and GDS of run top-e6, with the partition views of bank-r6
that carry the kit's 320 ps limit on every input pin, and with ``hlu:electrical`` listed in
``signoff/pending``. It was stopped by hand after 32 minutes, during its DRC, because the second
round of the partition pin ECO had started its detailed route beside it and the two together
had left 6 GB of the machine's memory free. It wrote no figures. The checks that ended::

    PASS  lock, size, equiv, crossings (8 of 8), design (14 of 14), structure, placement,
          bench (16 of 16), coverage, grid, rtl, gatesim (24 of 24), mutants, power, macros,
          parasitics, slack (30 of 30), corners (11 of 11), ir
    OPEN  electrical (7 of 13): slew over the limit at every corner in both modes
    N/A   frozen, rebuilt, antenna
    not ended: clocks, lvs, routing, drc, exceptions, constrained, sdc, levels, goals, record

Worst slack, the same in both modes where the clock period allows (the shift mode runs at 10 ns)::

    setup  SS +6.9 ps (gen_counter[3].count_q[20]/SI), TT +113.5 ps, FF +165.9 ps
    hold   SS +4.2 ps (u_update/wr_action[2]/D), TT +10.2 ps, FF +4.2 ps
           (gen_feed[2].u_feed/key_q[580]/D)

against setup +5.5 ps and hold +0.5 ps at FF on top-e5 (run top-s8). Pins over their slew
limit, all of them partition inputs but for two cell pins at SS (``wire5638/A`` at 324.1 ps and
``wire2133/A`` at 320.0 ps)::

    SS  39   worst gen_bank[4].u_bank/key_lane[316] at 417.6 ps
    TT   4   key_lane[316] of partition 4 at 380.3 ps, three others within 7.2 ps of the limit
    FF   1   key_lane[316] of partition 4 at 362.1 ps

against 1,184, 760 and 622 on top-e5 with the same views (run top-s9). The DRC windows that it had
written were deleted.
