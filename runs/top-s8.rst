=====================================================================
top-s8: full sign-off of top-e5's final stage (the fourth ECO stage)
=====================================================================

``signoff run signoff/hlu.toml -j 8 --record --out build/signoff/hlu_e5full`` in the main checkout
at commit d30f135, with the row ``hlu:record`` taken out of ``signoff/pending`` (which then held no
row), on the final database and GDS of run top-e5, with the partition views of bank-r6 and that
partition's own sign-off run (SIGNOFF PASS) in ``build/signoff/hlu_bank``.

The run ended after 73 minutes (15:05 to 16:18) at 8 jobs::

    SIGNOFF PASS hlu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks in order of their ending::

    PASS  lock, size, crossings (8 of 8), design (14 of 14), equiv, structure, placement,
          coverage, bench (16 of 16), grid, rtl, gatesim (24 of 24), macros, mutants,
          electrical (13 of 13), parasitics, slack (30 of 30), corners (11 of 11), power, lvs,
          ir, exceptions, constrained (19 of 19), clocks (16 of 16), sdc (21 of 21),
          routing (6 of 6), drc (3 of 3), levels, goals
    N/A   frozen (the configuration freezes nothing), antenna (the kit has no antenna rules),
          rebuilt (no [[rebuilt]] view is listed), faults (no [[fault]] is listed),
          record (19 figures were written to runs/signoff.csv, not compared)

The record check compares nothing in a run that writes the figures; the top's 19 rows in
``runs/signoff.csv`` come from this run, and the next run without ``--record`` compares
against them. Figures::

    setup  SS +5.5 ps (scan_in[13] to u_control/u_counters/gen_counter[3].count_q[20]/SI),
           TT +107.3 ps, FF +157.3 ps; shift mode +4.42 ns at SS
    hold   SS +3.0 ps (upd_key[101] to u_lookup_core/u_update/wr_key[101]), TT +9.6 ps,
           FF +0.5 ps (u_key_bcast lane 5's lane_key_q[20] to gen_feed[2].u_feed/key_q[580]);
           the same in the shift mode
    electrical: 0 pins over their slew or capacitance limit at any corner in either mode;
           worst slew 315.6 ps at SS (limit 320)
    clocks: port-register skew 26.8 ps at SS, 31.1 ps at TT, 39.6 ps at FF (limit 50);
           clock-pin slew 47.8 ps at TT (limit 60); latency 840.0 ps at SS
    ir: 1.65% on VDD (11.6 mV), 1.56% on VSS, static, supplies at the 104 pin shapes on M9
    drc: 0 violations on 605 of the die's 3,024 windows; 425,873 markers in 17 rules that stock
         blocks break too, not judged; the GDS holds every wire, via, pin and cell of the database
    lvs: 0 shorts, 0 of 83,814 nets open, 0 of 1,559 ports without their label (metal and vias
         traced to the cells' pins; the kit has no LVS deck)
    routing: 0 router violations, 0 opens; wire 2,676,485 um, 1,424,525 vias, nothing above M7
    power: 343.4 mW on the workload at TT, 279.7 mW of it in the macros (the partitions at their
           own run's 34.97 mW each)
    size: 82,298 placed cells at this level, cell area 15,346 um2, utilisation 58.8%;
          54,193 synthesised cells (buffers and ties aside, at most 60,000); sign-off's levels
          figure all_levels_cells reads 176,321

Against top-s6 (top-e4's layout), the three slew pins are gone, setup at SS moved from +5.1
to +5.5 ps and hold at FF from +1.8 to +0.5 ps, and every check that passed there passes again.
This is the top's first SIGNOFF PASS.

Own checks on the same layout
=============================

Run beside the sign-off, on top-e5's final database:

- ``make vt-share-top``: SLVT 19.56% of 82,298 standard cells (limit 25%), PASS.
- ``make floorplan-top SCRIPTS_OUT=...``, in a folder of its own: 17 checks, none failed (pin layers and
  order, the 23 chains from their own scan inputs to their own outputs, longest 1,209 flops,
  every one of 16,870 scan flops on a chain, one clock a chain).
- ``make scan-flush-top`` on the final databases of top-e5 and bank-r6: 23 chains, none failed,
  3,232 shift cycles (546 s).
- ``make top-handoff``: LEF, Liberty at SS, TT and FF (one session a corner), netlist, parasitics
  and constraints written to ``build/hlu/handoff`` from the final database; its views check
  passed (1,559 pins in every view, the outline of the die).

Flat timing across the levels on this layout
============================================

``make flat-timing SIGNOFF_TOP_OUT=build/signoff/hlu_e5full SCRIPTS_OUT=...``, in a folder of its own
(both modes, SS and FF), with the top's parasitics from this run and the partition's netlist and
parasitics from its own sign-off on bank-r6's layout::

    func SS   setup met at every level (top +11.2 ps, partitions +25.8 ps or more); hold at the
              top -10.8 ps on 2 endpoints (TNS -20.3 ps), partitions +23.6 ps; port skew FAIL:
              partitions 5 and 7 clocked 59.4 and 68.4 ps from the mean (limit 50); 1,187 pins
              over their slew limit
    func FF   setup and hold met (top +0.5 ps); port skew FAIL: partitions 0 and 1, 68.6 and
              56.1 ps; 629 slew pins
    shift SS  setup met; hold at the top -10.8 ps on 2 endpoints; port skew passes; 1,187 slew
              pins
    shift FF  setup, hold and port skew pass; 629 slew pins

The hold misses are the update port's paths from ``upd_key[101]`` and ``upd_key[2]`` into
``u_update/wr_key``, on which sign-off reads +3.0 ps at SS. Both sessions take the input budgets
of the constraints against the register nearest the mean clock arrival (``at_mean_arrival``).
Sign-off, which reads the partitions through their views, averages the top's 16,731 registers
(840.0 ps at SS); the flat session averages all 26,403 registers, the partitions' included, which
the trunk reaches earlier (771.8 to 830.1 ps), so its mean is 826.3 ps and its reference a
partition register. The budgets' reference therefore moves 13.7 ps earlier, which is the 13.8 ps
between the two hold figures on these input paths. The flat figure is the stricter. The port
skew and the partition input slews are those of top-e4 (see top-s6): the fourth ECO stage
changed neither the trunk nor the feed outputs. These misses stay open.

Other DRC windows on the same layout
====================================

The deck runs on a sample of 605 of the die's 3,024 windows, and ``--seed`` draws others. Six
further draws on top-e5's GDS, two at a time at 7 jobs each (seeds 1 and 2 from 16:19 to 17:09
beside a CI run, 3 and 4 from 17:27 to 18:10, 5 and 6 from 18:17 to about 19:06)::

    signoff run signoff/hlu.toml -j 7 --only drc --seed N --out build/signoff/hlu_e5_drcN

    seed 1   PASS drc  3 of 3 items passed; 0 violations on 605 windows; 427,928 markers in the
                       17 rules that stock blocks break too, not judged
    seed 2   PASS drc  0 violations on 605 windows; 425,318 such markers
    seed 3   PASS drc  0 violations on 605 windows; 428,544 such markers
    seed 4   PASS drc  0 violations on 605 windows; 421,450 such markers
    seed 5   PASS drc  0 violations on 605 windows; 427,176 such markers
    seed 6   PASS drc  0 violations on 605 windows; 427,338 such markers

Each ends SIGNOFF PARTIAL, as any ``--only`` run does. The draws differ from each other and from
the full run's (their window clips and marker counts differ), but how far the seven draws
overlap was not counted, so the deck is known to have seen at least 605 of the 3,024 windows on
this layout, and at most all of them; none of the windows it saw holds a violation. A run of
the deck leaves about 5.5 GB of window clips in its folder; they were deleted after each run.
