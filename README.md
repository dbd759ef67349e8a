# Dinant-HLU

Dinant-HLU is the hash-table flow lookup unit of one packet-processing engine of a DPU. It holds
the engine's table of active flows, four ways by 256 rows in each of eight bank partitions, looks
up batches of eight keys and returns each lane's hit, way and action word in batch order. Misses
go to the engine's slow path, which installs and removes entries through the update port. The
unit is implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two levels: the bank
partition `hlu_bank`, hardened once, and the top `hlu`, which places it eight times.

![hlu routed, run top-e8](runs/hlu_e8_routed.png)

The picture is the top's routed layout after its first ECO stage (run top-e8); that of run top-r7,
before it, is `runs/hlu_r7_routed.png`. The band of the
top's own logic along the north side, with the request, result and update pins on the north edge
and the APB and scan pins on the west, and the eight partitions side by side below it, shown as
their outlines. `runs/hlu_small.png` is the layout of run top-e5, the last top signed off, on an
older flow and partition views. The top's placement (run top-r6), with its spare cells in the
lookup core, is in `runs/hlu_placed.png`. The routed partition of this commit (run bank-r11) is in
`runs/hlu_bank_routed.png`: four key macros in mirrored columns beside the compare column, the
value macro upright at the south end, and the pins on the north edge. The earlier top routes are
in `runs/hlu_routed.png` (top-r1), `runs/hlu_r2_routed.png` to `runs/hlu_r4_routed.png` (top-r2
to top-r4) and `runs/hlu_e2_routed.png` to `runs/hlu_e5_routed.png` (after each of the four ECO
stages).

## Status

This section was written after commit 1e95269, and its figures come from the runs named beside
them, whose records are in `runs/`. Setup and hold figures at SS and FF that take in paths to or
from the SRAM macros, as every figure for a whole level does, are estimates, because the SRAM
model (`fakeram_256x128`) has a typical view only.

The design is not signed off. The partition passes its full sign-off on the flow of this
commit; the top is routed and through its first ECO stage (run top-e8), and its sign-off (top-s12)
fails on a few slack endpoints (setup -2.7 ps at SS, hold -38.7 ps at FF) with 14 slow pins open,
and B0 has not been built at either level.

The RTL's logic is frozen at commit 53c3ec6. Since then only simulation checks have changed:
the assertions in the result path now wait for a reset after scan shift (commit 6e415e6). They
are not synthesized, and the top's synthesis at commit b35a0eb gave the same 57,799 cells,
partitions included, as before.

The partition `hlu_bank` was rebuilt from synthesis with the SRAM's setup and hold checks
derated by 10% (55 ps) in both modes and with 160 spare cells fixed in its compare column (run
bank-r10). Its sign-off (bank-s2) missed setup by 7.5 ps at SS on one response output
(`resp_way[1]`), so the global-route stage now sizes the cells on every response path left with
less than 20 ps (77 cells on 29 paths). That layout (run bank-r11) was built from
synthesis in a second clone at commit b35a0eb with the sizing step added, its route step run
again through the flow once the step's unit was mended; commit 79047c4 took the step in
unchanged, and `make` has not rebuilt the partition from a clean checkout since. On it the
partition's sign-off gives SIGNOFF PASS, 27 checks passed and the rest not applicable
(bank-s4): setup +9.47 ps and hold +7.20 ps.

The top `hlu` was rebuilt from synthesis on bank-r10's views, whose register latency is within
0.2 ps of bank-r11's and whose pins are the same, with 810 spare cells in the lookup core, through
its global-route stage (run top-r6). Run top-r7 continued that database on bank-r11's views: the
update buffer's clock gate took an SLVT cell and one AO21 for its enable, buffers left by earlier
repairs came off the failing paths, and a full route kept the clock nets' guides, which took setup
on global-route parasitics from -127.3 ps on 31 endpoints to -30.3 ps on 26, and hold from -16.3
to -12.0 ps. Its detailed route converged to no violations in nine passes (2 h 5 min), and the
layout went to GDS without the ECO stages. Its sign-off (top-s11) fails: setup -68.7 ps at SS on
81 endpoints, hold -76.6 ps at SS and -24.9 ps at FF, mostly in the lane fronts, port skew 83.6 ps
at SS, clock-pin slew 160.5 ps at TT on 18 pins, 548 input pins over the 320 ps slew limit at SS,
the partition master's obstructions (the database kept bank-r10's master), and the levels check
(the partition's own passing run was not in that build). DRC on its sample, LVS, IR drop (1.53%),
power, bench, equivalence and the rest pass. Top-r7 ran in a clone by the commands of the make
recipes, not by `make` from a clean checkout, and three of its global-route scripts were lost
before they were committed; commit c2c21db holds them written again from the run's logs, and on
top-r6's database the rewritten fix session removes 7 buffers where top-r7's removed 13, so a
clean rebuild does not repeat this layout (runs/top-r7.rst). The first ECO stage (`make top-eco`,
with the partition's own LEF master put in first, commit c2c21db) ran on top-r7's routed database
as run top-e8: its detailed route converged to no violations, and its own extraction reads setup
-20.0 ps, hold -31.1 ps (fast corner, the reset synchroniser's first stage) and 14 pins over their
slew limit, against -84.5 ps, -76.6 ps and 548 pins before it (`runs/top-e8.rst`). Its sign-off
(top-s12) passes clocks (port skew and clock-pin slew), macros, DRC on its sample, LVS, IR and the
rest (27 checks), and fails slack: setup -2.7 ps at SS on one endpoint, hold -7.7 ps at SS on three
update-port inputs, -16.8 ps at TT and -38.7 ps at FF on the reset input into the core reset
synchroniser (17 endpoints at FF); 14 pins stay over the 320 ps slew limit at SS (open in
`signoff/pending`). A further ECO round has not been run.

The top's last SIGNOFF PASS was on the layout of run top-e5 (top-s8), against partition views that
carried no input slew limit and SRAM checks without their derate; that layout and every later one
up to top-r6 were lost with the machine, and their records stay in `runs/`. The partition pin ECO
(`make top-eco-pins`, top-e6, commit 73557c6) stays in the tree outside the stage chain; the
ECO stages `make top-eco2` to `make top-eco4` (commits a050693 to 97671c0) stay in `make
signoff`'s chain, and no layout at this commit has been through them.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank sign-off: setup WNS +9.47 ps (bank-r11), -7.49 ps before the response outputs were sized (bank-r10); top after its first ECO stage: -2.7 ps on 1 endpoint (top-e8, sign-off top-s12), -68.7 ps on 81 before it (top-r7); top sign-off of top-e5 (older flow and views, SIGNOFF PASS): +5.5 ps | bank-s4, bank-s2, top-s12, top-s11, top-s8 |
| hold at FF, uncertainty 8 ps | hlu_bank sign-off: +7.20 ps (bank-r11), +2.37 ps (bank-r10); top after its first ECO stage: -38.7 ps at FF on 17 endpoints, all on the reset input, and -7.7 ps at SS on 3 (top-e8, sign-off top-s12); before it -24.9 ps at FF on 223 endpoints and -76.6 ps at SS (top-r7); top-e5: +0.5 ps at FF in sign-off, -10.8 ps at SS flat across the levels (the project's own check) | bank-s4, bank-s2, top-s12, top-s11, top-s8 |
| arbitration loop keeps 190 ps for B0 | frozen RTL, placed: +126.8 ps over the whole loop, short, because placement repair did not see the loop's 810 ps limit; +240.0 ps once repaired to it. The placements since top-r2 ran with the limit. | eco-trial |
| compare path keeps 150 ps for B0 | 156.8 ps placed, an estimate; not read again after routing | bank-p1 |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.28 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only); 18.53% of the top's 86,364 cells on top-r7 (`make vt-share-top`), 19.56% on top-e5 | bank-r6, top-r7, top-s8 |
| partitions start at 46% utilization | 46.0% at floorplan | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | die 833.9 x 359.6 um (2.32:1), channels 11.93 um, band 144.7 um | top-r2 floorplan |
| clock-pin slew at TT at most 60 ps, port-register skew within 5% | hlu_bank: 18.6 ps, 29.1 ps (bank-r11); top-e8: sign-off's clock-pin slew and port-skew checks pass at every corner (top-s12); top-r7 without the ECO stages: 160.5 ps at TT (18 pins over), port skew 83.6 ps at SS (293 registers over 50 ps), 49.3 ps at TT and 28.4 ps at FF; top-e5: 47.8 ps and 39.6 ps at FF in sign-off, and partitions up to 68.6 ps from the mean flat across the levels (the project's own check fails); top-r6 after its trunk balance on global-route parasitics: partitions -0.9 to +22.5 ps from the band's mean | bank-s4, top-s12, top-s11, top-s8, top-r6 |
| static IR drop at most 1% in the partition, 2% at the top | hlu_bank 0.358% (bank-r11); top 1.53% (top-r7), 1.65% (top-e5) | bank-s4, top-s11, top-s8 |
| spare cells of about 1% in the lookup core and each compare column | hlu_bank 160 cells, 0.81% of 19,719, in the compare column with 107.1 um2 kept beside them (4.5% of it taken); top 810 cells, 1.12% of 72,604 on the placement, in the lookup core, with no room reserved beyond its region's density | bank-r11, top-r6 |
| ECO 1 and ECO 2 add at most 300 cells each | ECO 2: 56 cells (trial synthesis); ECO 1: 275 cells created and 64 removed when spliced into the placed top of the frozen RTL | eco-trial |
| mutants: 26 of 30, and 14 of 20 in control logic | top 30/30 and 20/20; hlu_bank 27/30 and 17/20 from the top's bench, 29/30 and 18/20 with the partition's bench | CI |
| coverage 90% of lines and branches | hlu_bank 100% and 100%; top 99.7% and 99.6% | CI |
| about 164,000 placed cells and 40 SRAM macros | 8 x 19,719 cells in the routed partition (bank-r11) and 72,604 in the placed top (top-r6), 230,356 in all, taps and fill aside; the routed top's sign-off counts 86,364 placed cells in it (top-r7, before the ECO stages); 40 macros | bank-r11, top-r6, top-s11 |

### Closed

- RTL of every unit at full size, `NUM_BANKS` = 8 for the 40 SRAM macros, frozen at commit 53c3ec6
  after the kept module at each bank pick's input, which lets ECO 1 splice in as a patch.
- The bench: 12 runs pass on the RTL of both levels; mutants and coverage meet their bars and run
  in CI. The top's reset run goes on into scan shift, entered with a result held against
  `res_ready` and left through both resets; it stopped at `hlu_gather` `held_while_stalled` on
  the RTL before commit 6e415e6 and passes since. The conflict run checks exact replay counts
  across update reservations. Each of the 12 runs reads the four counters after its first core
  reset, before any batch, and expects 0, and the reset run of both domains does the same after
  each of its six resets in traffic; this catches a lane slot whose half is left pending by the
  reset, which shows only as replays that no batch made. With `pending_a` or `pending_b` of
  `hlu_lane_queue` reset to 1 in a copy of the RTL, all 12 runs fail on REPLAY_COUNT (5 to 16
  replays), and the unchanged RTL passes them with seeds 1 to 24 (simulations outside CI, at
  the commit that added the check).
- A formal check of the valid pair on the partition (`make formal-pair`, in CI).
- CI (`.ci/run`, which calls `make ci`): 19 of 19 steps passed on a clean checkout of commit
  23d1c14 with an empty `HOME` and an empty build folder, in 54 minutes (and on 2e5bf00 and
  c2c21db before it); the commits after it change only this README.
- hlu_bank at this commit: SRAM checks derated in both modes, spare cells, response outputs
  sized, GDS, views one corner a session, and SIGNOFF PASS on the full sign-off with its figures recorded in `runs/signoff.csv` (bank-s4), with the spare, SLVT-share and scan-flush scripts passing on the same layout (run bank-r11). Its hand-off SDC of
  each mode (`make bank-handoff`) holds `scan_en` by case analysis and none of the flow's bounds.
- A structural proof of the top's four setup false paths inside `clk` (`make exception-proof`,
  in `make signoff`), with a bad input that fails it.
- The floorplan check counts the spare cells of each level (at least 0.75% of its logic cells,
  held from repair, inputs tied low, in the compare column or over the lookup core), and fails on
  a copy of the partition with two thirds of them removed and one input opened (`make
  floorplan-spares-bad`, in `make signoff`).
- `make signoff` runs the sign-off of A0 and B0 at both levels and cannot end signed off while
  any of the four is missing.
- Each stage of both levels is reused only while the content of its inputs is unchanged.
- Scan: 23 chains of at most 1,209 flops, flushed by the project's own shift simulation on the
  final databases of both levels up to top-e5 (23 chains, none failed, 3,232 shift cycles), and
  on the partition of bank-r11 (its one chain of 1,209 flops).
- The B0 trials of both ECOs (DR-10, R2-1).

### Open

- The top is not signed off. After its first ECO stage (run top-e8) sign-off top-s12 fails slack
  on 1 setup endpoint (-2.7 ps at SS) and on hold at the reset input into the core reset
  synchroniser (-38.7 ps at FF, 17 endpoints; -16.8 ps at TT) and three update-port inputs (-7.7
  ps at SS), and 14 pins stay over the slew limit at SS (worst 412.8 ps, a partition input);
  `runs/top-e8.rst` and `signoff/pending` (`hlu_layout`, `hlu:electrical`). Before the ECO stage,
  the routed layout of run top-r7 failed sign-off top-s11 on slack, clocks, electrical, macros
  and levels (`runs/top-r7.rst`). The hold and port-skew misses come from the
  routed tree's port-register leaves, up to 91 ps ahead of the mean arrival at SS; the first ECO
  stage pads those leaves, moves or buffers the far clock pins, and repairs setup, hold and slew
  (run top-e8). On top-r7's layout the project's scan flush passes (23 chains, 3,232 shift
  cycles) and the SLVT share is 18.53%; flat timing and port skew fail (below). The hand-off's
  views check passed on top-r7's layout (`make do-top-handoff`'s commands), whose files are not
  kept.
- The registers run's seed change with the result port held needs at least one batch, accepted
  between the change's start and its switch, that only the old seeds explain. Over seeds 1 to
  60 it saw 1 to 4 such batches (1 at 8 seeds); a timeline in which it sees none fails the run
  on that check, and any change to the earlier accesses can bring one about (seed 3 fails with
  the counter reads after reset placed after the sweep wait rather than beside it). Gate-level
  simulation reseeds the bench, so it can meet such a seed.
- The counter reads after reset have run on the RTL only: gate-level simulation needs the
  final netlists, which were not rebuilt at this commit.
- `make` has not rebuilt the top from a clean checkout at this commit: top-r7 continued top-r6's
  database in a clone, and its three global-route scripts as committed (c2c21db) were written
  again after the run; the rewritten setup-fix session removes 7 buffers where the run's removed
  13, so a rebuild gives another layout.
- B0 is neither built nor signed off at either level, so `make signoff` cannot pass. For the
  partition (ECO 2, the table-ID wildcard) there is the RTL patch
  `eco/b0/eco2_table_wildcard.patch` and its trial synthesis, which adds 56 cells (run
  eco-trial); it has been neither placed nor timed against the compare path's 150 ps reserve.
  For the top (ECO 1, replay priority) there is the patch `eco/b0/eco1_replay_priority.patch`,
  its trial synthesis (194 cells of new logic) and its splice into a copy of the placed A0 top
  of the frozen RTL (275 cells created, 64 removed, arbitration loop +63.9 ps at SS on placement
  parasitics, run eco-trial). The flow places spare cells for both changes. Neither level has an
  ECO script on its routed database, a make target that builds B0, a B0 database, GDS or views,
  a bench or reference-model change for the B0 behaviour, an equivalence proof against the
  patched RTL, or its sign-off configuration (`signoff/hlu_bank_b0.toml`, `signoff/hlu_b0.toml`).
  `make signoff` records the builds `bank-b0` and `top-b0` as missing and the B0 sign-off steps
  as not run, and `signoff/pending` lists `hlu_bank_b0` and `hlu_b0`.
- The top keeps no room beside its spare cells beyond the lookup core region's placement
  density: with fixed clusters and blockages inside that region the global placer diverged
  (GPL-0304), so the top's spares move with the region's cells.
- The spare count is judged against the logic cells of the database under check; the top places
  1.4% of its cells at global placement, and its final share is known only once it is routed.
- `make signoff` has never run end to end on one commit. The chain has four ECO stages after the
  route, each a whole-die detailed route of about two hours, so it does not fit one session.
- Flat timing and port skew across the levels fail on top-r7's layout (`make flat-timing
  port-skew` on sign-off's extraction): at SS the partitions' registers average 78 to 89 ps after
  the top's (785.5 to 796.4 ps against 707.4 ps), so the pair feeds' transfers into them miss
  hold by up to 33.0 ps at SS and 20.6 ps at FF, and the partitions' registers stand up to 86.6
  ps from the mean of all registers (limit 50 ps). The trunk had them within 19.6 ps of the band's
  mean at global route (top-r6); the first ECO stage does not move the partitions' clock. On
  top-e5 the same checks failed by less (hold -10.8 ps at SS, partitions up to 68.6 ps from the
  mean).
- The partitions' inputs see long slews where one pair feed drives two partitions 105 um apart;
  the views carry the kit's 320 ps limit, so the top's repair and sign-off hold those pins to
  it, and a feed register beside each partition would remove the cause.
- The sign-off's DRC runs on a sample of the windows (605 of 3,024 at the top, 44 of 220 in the
  partition); the overlap of the draws run on top-e5 was not counted.
- The four-state reset run reads the RTL through Yosys, because Icarus 13 does not compile some
  of its constructs.
- The total cell count stays above the customer's estimate of 164,000; no logic was added or
  removed to move it.

## Using it

The tools are the machine's own: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off and is
required. Rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the valid-pair proof, the partition's flow through placement, the floorplan and scan check and the partition's shift flush (each also on a bad input, which must fail), and the early sign-off of the placed partition and of the top's synthesized netlist |
| `make bench` | the testbench on the RTL of both levels through `signoff` |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final`, `make bank-views` | the partition by stage, to GDS and its views for the top |
| `make bank-clock`, `make bank-view-limits`, `make bank-handoff` | after `make bank-views`: the partition registers' clock latency at each corner beside the views, which the top's trunk needs, the kit's 320 ps slew limit written into every input pin of the views, and the sign-off constraints of each mode as plain SDC in `build/hlu_bank/handoff` |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco` to `make top-eco4`, `make top-final`, `make top-handoff` | the top by stage, the four timing ECO stages on the routed database, and the hand-off: LEF, Liberty at SS, TT and FF characterised under the functional constraints, netlist, SPEF and one SDC per sign-off mode (`hlu.func.sdc`, `hlu.shift.sdc`) generated by `flow/scripts/handoff_sdc.tcl` |
| `make signoff` | every level rebuilt, the A0 and B0 sign-off runs of both levels and the project's own scripts (flat timing, port skew, SLVT share, floorplan, spare-cell and scan checks, shift flush, four-state reset run, proof of the timing exceptions); it fails while B0 is not built |
| `make exception-proof` | the structural proof of the top's setup false paths inside `clk`, on the final netlists |
| `make eco-trial` | trial synthesis of the B0 changes against A0 |
| `make formal-pair` | the proof that a row with a broken valid pair never matches while PARITY_EN is set |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed. Each stage restarts from the saved database of
the stage before it, and a stage runs again only when the content of its inputs (RTL, constraints,
configuration, its own scripts, the partition's views for the top) differs from what it was built
from, so that a fresh checkout over a kept `build/` reruns nothing. `make do-top-STAGE` reruns one
top stage regardless. `scripts/stage_dates.sh record hlu` adopts a top build whose stages were run
by hand, trusting that they match the sources as they stand.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets and their derivations.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each that decided something.
