===================================================
top-s3: sign-off of the routed top (top-r4, no ECO)
===================================================

``signoff run signoff/hlu.toml -j 8`` in the main checkout on the GDS of run top-r4 before its
ECO stage, with the partition of run bank-r6 and that partition's own sign-off run (SIGNOFF
PASS) in ``build/signoff/hlu_bank``. The final stage ran by hand on the routed database, since
the flow's final stage follows the ECO stage, which had not run on this layout.

The run ended after 86 minutes at 8 jobs::

    SIGNOFF FAIL hlu (not signed off): 25 passed; failed: levels; open: slack, clocks,
      electrical, record; not applicable: frozen, antenna, rebuilt, faults

The checks in order of their ending::

    PASS  lock, size, design, placement, equiv, structure, crossings (8 of 8), bench (16 of 16),
          coverage, grid, rtl, mutants, gatesim (24 of 24), macros, parasitics, corners (11 of 11),
          power, ir
    OPEN  electrical   slew/func/SS: 910 pins over; worst wire2438/A 0.6239 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.12169 ns, res_ready to u_result_path/batch_ok; 94 of 42401
                       endpoints miss, by 1.612 ns in all
                       hold/func/SS: -0.045201 ns, gen_lane[2].u_lane_front/key_q[28] to fe_key[28];
                       185 of 42400 endpoints miss
                       hold/func/FF: -0.013511 ns, the same path; 65 of 42400 endpoints miss

Against top-s2 (top-r3's layout), hold at FF went from -83.8 ps on 327 endpoints to -13.5 ps on
65, since the band and trunk were balanced again on the full route and kept through it. Hold at
SS is now the worst corner, on the lane front's path from its key register to its front-end
key register. Setup is worse, -121.7 against -66.8 ps, on the result path's control registers
(``batch_ok``, ``pipeline_empty``, ``in_flight``) and the lookup core's credit check; those
endpoints read -45 to -85 ps already on global-route parasitics after the last full route, which
no repair followed. The slew misses come from the same full route.

The clocks check then failed as on top-s2, further off::

    port_skew/func/SS/clk: 0.089419 ns (at most 0.05), gen_lane[0].u_lane_front/accept_q/CLK at
        0.7488, mean 0.8383; 171 of 1513 port registers over
    slew/func/TT: 176.66 ps (at most 60), gen_feed[2].u_feed/lanes_q[4]/CLK; 21 of 16870 pins over

The 21 pins are registers that stand far from the rest of their leaf, on five leaves of the
band's tree (read from the run's timing tables and the ECO stage's log of run top-e1): the worst,
``gen_feed[2].u_feed/lanes_q[4]``, is 48 um from its leaf buffer ``clkbuf_leaf_181_clk_regs``,
and twelve hang on one leaf of the west end (``clknet_leaf_14_clk_regs``). The lane front's
registers are the earliest of the port registers at SS.

Constrained (19 of 19), exceptions (3 of 3), sdc (21 of 21) and lvs (7 of 7) passed, and then
routing (6 of 6) and DRC (3 of 3)::

    PASS  drc          note: the deck ran on 605 of the die's 3024 windows; --seed draws others
                       note: 426726 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  levels       fail hlu_bank: build/signoff/hlu_bank/report.json says PASS, but changed since:
                       rtl/hlu_bank_arbiter.sv

The partition's own sign-off in the main build folder dated from before the RTL freeze, whose
last change touched the partition's arbiter; the partition's layout (bank-r6) is built from the
frozen RTL. The partition's full sign-off was then run again in the main checkout on that
layout and the frozen RTL (``signoff run signoff/hlu_bank.toml -j 8``: SIGNOFF PASS, 28 checks
passed, about 7 minutes), and ``--only levels`` of the top after it passed (1 of 1).

Scan flush and flat timing on this layout
=========================================

``make scan-flush-top`` on the final databases of top-r4 and of bank-r6 flushed all 23 chains,
none failed, in 3,232 shift cycles (764 s).

``make flat-timing`` on the sign-off's netlists and parasitics of both levels failed. The
partitions' own setup now passes in every mode at SS (+18.8 to +26.1 ps), since the script
applies the top's exception on their ``scan_in`` pins; the top's own misses are those of the
sign-off above (setup -103.8 ps flat against -121.7 ps with the partition views, hold -45.2 ps
at SS). At FF, hold inside partitions 0 and 1 misses by 13.9 and 6.9 ps (7 endpoints), and the
port-register skew across the levels fails::

    level                  clock registers    mean_ps     min_ps     max_ps   worst_ps limit_ps
    gen_bank[7].u_bank     clk       1209      764.5      750.6      790.6       74.5     50.0 FAIL  (SS)
    gen_bank[5].u_bank     clk       1209      785.1      771.2      811.2       53.9     50.0 FAIL  (SS)
    gen_bank[0].u_bank     clk       1209      556.5      544.6      583.2       70.7     50.0 FAIL  (FF)
    gen_bank[1].u_bank     clk       1209      539.3      527.4      565.9       53.5     50.0 FAIL  (FF)
    mean arrival of clk over 26403 registers: 825.1 ps (SS), 512.4 ps (FF)

The trunk was balanced at SS on global-route parasitics to within -9.4 to +8.0 ps; on extracted
parasitics the east partitions come early at SS and the west ones late at FF. The delay buffers
in the taps of the west partitions scale with the corner, and the long trunk wires to the east
ones do not, so a balance at one corner does not hold at the other.
