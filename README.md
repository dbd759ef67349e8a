# Dinant-HLU

Dinant-HLU is the hash-table flow lookup unit of one packet-processing engine of a DPU. It holds
the engine's table of active flows, four ways by 256 rows in each of eight bank partitions, looks
up batches of eight keys and returns each lane's hit, way and action word in batch order. Misses
go to the engine's slow path, which installs and removes entries through the update port. The
unit is implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two levels: the bank
partition `hlu_bank`, hardened once, and the top `hlu`, which places it eight times.

![hlu routed, run top-e5](runs/hlu_small.png)

The picture is the top's layout of run top-e5, which run top-s8 signed off against the partition views
of that time: the band of the top's own logic along the north
side, with the request, result and update pins on the north edge and the APB and scan pins on
the west, and the eight partitions side by side below it, shown as their outlines. The routed partition (run bank-r6) is in
`runs/hlu_bank_routed.png`: four key macros in mirrored columns beside the compare column, the
value macro upright at the south end, and the pins on the north edge. The top's placement on its present floorplan (run top-r2) is in `runs/hlu_placed.png`, and its
detailed route of run top-r4 in `runs/hlu_r4_routed.png`, the routes after the first and the
second and the third ECO stage (runs top-e2, top-e3 and top-e4) in `runs/hlu_e2_routed.png`,
`runs/hlu_e3_routed.png` and `runs/hlu_e4_routed.png`, and after the fourth (top-e5) in
`runs/hlu_e5_routed.png`; `runs/hlu_r3_routed.png` is the
first clean route (top-r3), and `runs/hlu_routed.png` and `runs/hlu_r2_routed.png` are the
routes of top-r1 and top-r2, which kept router violations.

## Status

The RTL is frozen at commit 53c3ec6. The partition `hlu_bank` is routed to GDS with its
hand-off views and is signed off: `signoff run signoff/hlu_bank.toml` ends SIGNOFF PASS, on the
layout of run bank-r6 (bank-s1) and on a rebuild from synthesis with the present flow (bank-r9).
The top `hlu` is not signed off at this commit. Its layout after four ECO stages (run top-e5)
passed the full sign-off, SIGNOFF PASS in run top-s8, with every check passing: slack in both
modes at every corner (setup +5.5 ps at SS, hold +0.5 ps at FF), electrical, clocks
(port-register skew 39.6 ps at worst, clock-pin slew 47.8 ps at TT), crossings, equivalence, gate
simulation, LVS, routing, DRC (no violation on the 605 of 3,024 windows that the deck samples,
nor on six further draws) and IR (1.65%), and it wrote the top's figures to `runs/signoff.csv`.
That run read the partitions through views that carried no slew limit on their input pins, so it
did not judge them, though flat timing did (see below). The partition's views now carry the
kit's 320 ps limit on every input pin (`make bank-view-limits`), and against them the same
layout fails sign-off's electrical check with 1,184 partition input pins over the limit at SS,
up to 659 ps (run top-s9); `signoff/pending` lists `hlu:electrical` with those figures.
A partition pin ECO on top-e5's route (`make top-eco-pins`, run top-e6) gave each partition pin
over 300 ps its own buffer halfway from its driver (1,572 buffers) and routed the whole die
again without violations. Its sign-off (run top-s10, stopped by hand during DRC to free memory)
read 39 pins over their limit at SS (37 partition pins, up to 417.6 ps, and two cell pins at
324.1 and 320.0 ps), 4 at TT and 1 at FF, and passed every other check that ended, slack among
them (setup +6.9 ps at SS, hold +4.2 ps at SS and FF). A second round on that layout, 160
partition pins and 6 cell pins over their lists, is under way at this commit.

The flow has changed since top-e5 in ways that only a new top layout can show: the partition's
limits above, a partition trunk built as a binary tree and balanced at both corners against the
partition registers' mean latency, which the partition's flow now writes beside its views
(`make bank-clock`), and a band balance that pads branches only up to its target, where it had
carried the whole band 228 ps past it on the rebuild. A rebuild of both levels from a clean
checkout (run make-signoff-2) stopped in the top's global-route stage: the partition was rebuilt
twice with the same views, latency and limits, and the top, placed against them with 4,085 more
cells than top-r2's placement, first ended its global route with local overflow (256 tracks,
GRT-0116). The placement's repair had put about a thousand feed repeaters a pair at the mouth of
the pair's channel; with each moved to the middle of its own span (commit ba685f6) the global
route ends with none. The stage then ended with setup at -92.0 ps and hold at -174.1 ps, because
the band's second balance pads the band up to the late edge that the repair has moved out (its
mean went from 618 to 897 ps at SS), so the rebuilt top was not routed in detail. Tried on a copy of top-r2's placement, the binary trunk met the band within 5 ps at both
corners on placement estimates; on global-route parasitics, with its nets routed again on M6-M7,
the partitions' leads ended within 40 ps at both corners but 34 to 54 ps apart between them (run
top-c4), so it is not yet known whether the rebuilt layout passes flat port skew.

The top's route, run top-r4, balances the band's tree and the partition trunk again on the full
route that follows the repair, repairs once more, and routes every net afresh while the clock
nets keep their balanced guides; its router converged to no violations in nine passes. Its full
sign-off before any ECO (top-s3) read setup -121.7 ps on 94 endpoints, hold -45.2 ps at SS, 910
slew pins and failing clocks. Four ECO stages follow, each routing the whole die again from its
guides:

- The first (`make top-eco`, run top-e2) moved the lane front's clock later, repaired setup,
  hold and slew, and added 162 midpoint buffers on the key broadcast (top-s4: setup -108.9 ps on
  2 endpoints, hold -19.1 ps at FF, 323 slew pins).
- The second (`make top-eco2`, run top-e3) took extra buffers off late port-register leaves,
  split one slow clock leaf and gave 3,224 drivers a larger cell of their family; its 6,619
  touched nets, routed together in one global route, were pushed into detours around the crowded
  strip along the partitions' north edges (top-s5: setup -167.5 ps on 4 endpoints, hold and
  clocks met, 83 slew pins at the ends of routes of 150 to 480 um for half-perimeters of 26 to
  213 um).
- The third (`make top-eco3`, run top-e4) gives new guides only to the nets that its rules
  touch: it removed 3 hold buffers that hold allowed from the failing paths, resized 28 drivers,
  split 8 long nets, and routed 299 nets again among the others' wires with critical,
  resistance-aware global routing, where a trial had shown guides close to their
  half-perimeters. Its router converged in eight passes (2 h 6 min); its full sign-off
  (top-s6) passed 27 checks, setup +5.1 ps at SS and hold +1.8 ps at FF among them, and left 3
  pins over their slew limit.

The three pins left are the two ends of one net driven by a hold buffer that has no larger cell
(447 ps at its output) and the far load of a 213 um net whose loads lie on both sides of its
driver. The fourth ECO stage (`make top-eco4`, run top-e5, the third's script with one more rule:
a buffer beside a slow driver that has no larger cell) added two buffers and routed four nets
again; its router converged in six passes (2 h 4 min). Its own extraction read setup -4.1 ps at
SS on one endpoint, which sign-off reads met (+5.5 ps); top-s8 above is its full sign-off.

Flat timing across the levels, which the top's sign-off (reading the partitions through their
views) does not do, fails on top-e5's layout (run top-s8, both modes), as on top-e4's: hold at
the top -10.8 ps at SS on two update-port paths (`upd_key[101]` and `upd_key[2]` into
`u_update/wr_key`), port skew of partitions 5 and 7 (59.4 and 68.4 ps early at SS) and 0 and 1
(68.6 and 56.1 ps late at FF), and 1,187 partition pins over their slew limit at SS (629 at FF),
where the partition was closed with a `BUFx4` driving its inputs. Setup passes flat at every
level in both modes. The hold misses come from the input budgets' reference: the flat session
takes the mean clock arrival over the partitions' registers too, which the trunk reaches
earlier, and its mean (826.3 ps at SS) lies 13.7 ps before sign-off's (840.0 ps over the top's
registers), which is the gap between the two hold figures on those paths.

Figures come from the runs named beside them, whose records are in `runs/`. Setup and hold
figures at SS and FF that take in paths to or from the SRAM macros, as every figure for a whole
level does, are estimates, because the SRAM model (`fakeram_256x128`) has a typical view only.
This section was written after commit 14fbb2f. The layouts of top-r4 to top-e5 are built on the frozen
RTL and the partition views of run bank-r6. They keep top-r2's placement and tree (flow of
commit 7194d08) and top-r3's global route and repair; the second balance, the touch-up and the
final full route come from the flow of commit 6b363b8, the first ECO from commit a050693, the
second from commit 7a84e74 with the plain global route of commit 7e95b04, the third from
commit d0fe877 and the fourth from commit 97671c0.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank sign-off: setup WNS +0.23 ps (bank-r9), +4.3 ps (bank-s1), estimates | bank-r9, bank-s1 |
| same, top level | sign-off after the fourth ECO (SIGNOFF PASS): +5.5 ps at SS (TT +107.3, FF +157.3), met in both modes; after the third +5.1 ps at SS; after the second -167.5 ps on 4 endpoints; after the first -108.9 ps on 2; before the ECOs -121.7 ps on 94 (TNS -1,612 ps); estimates at SS and FF | top-s8, top-s6, top-s5, top-s4, top-s3 |
| hold at FF, uncertainty 8 ps | hlu_bank sign-off: +5.39 ps (bank-r9), +0.25 ps (bank-s1); top sign-off after the fourth ECO (SIGNOFF PASS): +0.5 ps at FF, +3.0 ps at SS, +9.6 ps at TT; after the third +1.8 ps at FF; after the second +4.1 ps at FF; after the first -19.1 ps at FF; before the ECOs -13.5 ps at FF and -45.2 ps at SS; flat across the levels after the fourth ECO -10.8 ps at SS on two update-port paths (the project's own check); estimates at SS and FF | bank-r9, bank-s1, top-s8, top-s6, top-s5, top-s4, top-s3 |
| arbitration loop keeps 190 ps for B0 | frozen RTL, placed: +126.8 ps over the whole loop, short, because placement repair did not see the loop's 810 ps limit; +240.0 ps once repaired to it. The placement of top-r2 ran with the limit. | eco-trial |
| compare path keeps 150 ps for B0 | 156.8 ps placed, an estimate; not read again after routing | bank-p1 |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.33 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only); 19.56% of the top's cells after the third and after the fourth ECO | bank-r6, top-e4, top-s8 |
| partitions start at 46% utilization | 46.0% at floorplan | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | die 833.9 x 359.6 um (2.32:1), channels 11.93 um, band 144.7 um | top-r2 floorplan |
| clock-pin slew at TT at most 60 ps, port-register skew within 5% | hlu_bank: 22.2 ps, 26.7 ps; top after the fourth ECO: 47.8 ps and 39.6 ps at FF (26.8 ps at SS; sign-off's clocks check passes, as after the second and third); flat across the levels after the fourth ECO, partitions 5 and 7 59.4 and 68.4 ps from the mean at SS, 0 and 1 68.6 and 56.1 ps at FF (the project's own check fails); after the third 40.2 ps and 40.5 ps; after the first 65.6 ps on 6 pins and 55.1 ps at FF; before them 176.7 ps on 21 pins and 89.4 ps at SS | bank-r6, top-s8, top-s6, top-s5, top-s4, top-s3 |
| static IR drop at most 1% in the partition, 2% at the top | hlu_bank 0.43% (sign-off); top 1.65% on VDD and 1.56% on VSS (sign-off after the fourth ECO, static, supplies at the 104 pin shapes on M9), 1.65% after the third; 1.75% on VDD and 1.65% on VSS before the ECOs | bank-r6, top-s8, top-s6, top-s2 |
| ECO 1 and ECO 2 add at most 300 cells each | ECO 2: 56 cells (trial synthesis); ECO 1: 275 cells created and 64 removed when spliced into the placed top of the frozen RTL | eco-trial |
| mutants: 26 of 30, and 14 of 20 in control logic | top 30/30 and 20/20; hlu_bank 27/30 and 17/20 from the top's bench, 29/30 and 18/20 with the partition's bench | CI |
| coverage 90% of lines and branches | hlu_bank 100% and 100%; top 99.7% and 99.6% | CI |
| about 164,000 placed cells and 40 SRAM macros | about 224,000: 8 x 19,633 cells in the routed partition and 66,649 in the placed top, taps and fill aside, before the top's clock tree; 239,362 on the final layouts (8 x 19,633 and 82,298 in the top after the fourth ECO, taps and fill aside); 40 macros | bank-r6, top-p6, top-s8 |

### Closed

- RTL of every unit at full size, `NUM_BANKS` = 8 for the 40 SRAM macros, frozen at commit 53c3ec6
  after the kept module at each bank pick's input, which lets ECO 1 splice in as a patch.
- The bench: 12 runs pass on the RTL of both levels; mutants and coverage meet their bars and run
  in CI. The conflict run checks exact replay counts across update reservations, which catches a
  round-robin pointer that moves while a bank is held.
- A formal check of the valid pair on the partition (`make formal-pair`, in CI), which covers the
  one mutant that the ports cannot reach.
- CI (`.ci/run`, which calls `make ci`): 19 of 19 steps passed on a clean checkout of commit
  bb7426d with an empty `HOME`, on a newly installed machine, in 41 minutes beside the top's
  placement and the partition's sign-off (and on 73557c6 before it, in 38 minutes); the commits
  after it change the README and the records.
- The top's first detailed route without violations (top-r3, six passes) and its full sign-off
  (top-s2), in which lock, design, bench, structure, crossings, equivalence, gate simulation,
  LVS (no shorts), routing, DRC (605 of 3,024 windows sampled) and IR (1.75%) pass. Its levels
  check failed because the clone it ran in held no run of the partition's own, and passed once
  the partition's sign-off (SIGNOFF PASS on bank-r6's layout) was run there.
- The top's detailed route of run top-r4 on the tree balanced again after the repair's full
  route: no violations after nine passes. Hold at FF on that layout reads -13.5 ps in sign-off,
  against -83.8 ps on top-r3's.
- A structural proof of the top's four setup false paths inside `clk` (`make exception-proof`,
  in `make signoff`): the partitions' scan pins reach only scan inputs and the chain's port, and
  the scan controls reach only scan enables and the reset synchronisers' bypass gates. Its bad
  input, a partition whose `scan_in` also drives a D pin, fails it.
- Each stage of both levels is reused only while the content of its inputs is unchanged.
- Both levels placed on their designed floorplans with setup met within 50 ps at SS (bank-p2,
  top-p6, and top-r2 on the taller floorplan).
- Scan: 23 chains of at most 1,209 flops, held to the chain rules by the CI check on the placed
  partition, and flushed by the project's own shift simulation on the placed top, on the routed
  partition, on the globally routed top of top-r2 after the chains were stitched again leaf
  by leaf, and on the final databases of both levels (top-r3 and top-r4, each before its ECO,
  and top-e2, top-e3, top-e4 and top-e5 after each ECO stage, with the partition of bank-r6):
  23 chains, none failed, 3,232 shift cycles.
- hlu_bank: clock tree, routing, GDS, views one corner a session, and SIGNOFF PASS on the full
  sign-off, both on the layout of bank-r6 and on a rebuild from synthesis (bank-r9), gate-level
  simulation from random starts included.
- The partition trunk is balanced on global-route parasitics: in top-r2 the partitions meet the
  band's mean arrival within -9.9 to +14.4 ps at SS, where top-r1 read up to 175 ps late.
- The B0 trials of both ECOs (DR-10, R2-1).
- The top's full sign-off against the partition views of bank-r6 as they were then, without
  input slew limits: SIGNOFF PASS on the layout of top-e5 after four ECO stages (run top-s8; 29
  checks passed, setup +5.5 ps at SS, hold +0.5 ps at FF, no slew pin over its limit, clocks,
  routing, LVS, DRC on the sampled windows, IR 1.65%), with its figures recorded in
  `runs/signoff.csv`. Against the views that the flow now writes it does not hold (run top-s9,
  under Open).
- The top's hand-off views from that layout (`make top-handoff`): LEF, Liberty at SS, TT and FF,
  one session a corner, netlist, parasitics and constraints without driving cells, written to
  `build/hlu/handoff`; their check (outline and 1,559 pins in every view) passed.

### Open

- The top is not signed off: against partition views that carry the kit's 320 ps limit on every
  input pin, top-e5's layout has 1,184 partition input pins over it at SS, 760 at TT and 622 at
  FF (run top-s9, `hlu:electrical` in `signoff/pending`), and after the partition pin ECO (run
  top-e6) 39, 4 and 1 (run top-s10, which was stopped before its clocks, LVS, routing and DRC
  checks). The ECO runs outside the stage chain, on top-e5's database; `make signoff` does not
  run it.
- `make signoff` from a clean checkout (run make-signoff-2) has not completed: the partition's
  steps passed, and the top's placement against the limited views, its tree and its global route
  (no overflow since commit ba685f6) were built, but the global-route stage ends with setup at
  -92.0 ps and hold at -174.1 ps on 2,294 endpoints, after the band's second balance raised its
  target from 810.6 to 971.9 ps with 992 delay buffers. The top was not routed in detail. Its
  stages are kept by content, so a later run goes on from the last stage that completed.
- The binary partition trunk has been measured only on a test copy (run top-c4). On the signal
  layers its 52 um stretches took 9 to 46 ps of wire delay at global route; routed again alone on
  M6-M7 (the flow since commit 47ab8b6) it reached the partitions about 135 ps sooner, and after
  the balance the worst partition lead over both corners was 40.0 ps, but the partitions still
  ran 34 to 54 ps later against the band at FF than at SS, since the band's tree scales more
  between the corners. Flat port skew allows 50 ps, and a partition's registers reach 13.8 ps
  before and 26.2 ps after its mean, so the trunk is not yet known to close it.
- The sign-off's DRC runs on a sample of 605 of the die's 3,024 windows. On top-e5's layout it
  ran on seven draws (the full run top-s8 and `--seed 1` to `--seed 6`), each with no
  violation; their overlap was not counted, so it is not known how many of the windows the deck
  has not seen.
- The partitions' inputs see long slews on top-e5's layout. Each pair feed output drives the same
  pin of two partitions 105 um apart, and on the routed top these nets run long in the crowded
  strip along the partitions' north edges. Until this commit's views the partition's pins carried
  no slew limit, so neither the top's flow nor its sign-off saw them; flat timing did (its slew
  part since commit 5ea33f2): 3,276 pins over their limit with setup misses of up to 279 ps
  inside partitions 3 to 5 on top-s4's layout, and after the second and third ECO stages, which
  resized those drivers, setup inside every partition passes flat, with 1,199 partition pins at
  SS still over their limit and 616 at FF (run top-s6), and 1,187 and 629 after the fourth (run
  top-s8). The views now carry the limit, so the top's repair and sign-off hold those pins to it
  (runs top-s9 and make-signoff-2). A feed register beside each partition would remove the cause
  rather than buffer it.
- Flat timing and port skew across the levels still fail on top-e5's layout (run top-s8, both
  modes): hold at the top -10.8 ps at SS on two update-port paths (`upd_key[101]` and
  `upd_key[2]` into `wr_key`) that sign-off reads met (+3.0 ps), because the flat session's
  input budgets refer to a mean clock arrival that takes in the partitions' earlier registers;
  partitions 5 and 7 clocked 59.4 and 68.4 ps before the mean at SS and partitions 0 and 1 68.6
  and 56.1 ps after it at FF (top-e4's figures, run top-s6, were -8.9 ps, 60.3, 69.1, 67.2 and
  55.0 ps). The trunk was balanced at SS only, and its delay buffers and long wires scale
  apart between the corners. It reaches partitions 0 and 7
  through four trunk buffers and 105 um segments and eight delay buffers at each tap, and
  partitions 3 and 4 through one segment and 19 to 21 delay buffers. By estimate (about 15 ps a
  delay buffer at SS and 9 at FF), taking delay buffers off partition 0's tap cannot bring its
  registers within 50 ps at both corners: its spread of about 39 ps at each corner leaves no
  count that fits, so its wire delay must come down. The flow now builds the trunk as a binary
  tree balanced at both corners (see above and run top-c4); no routed layout of it exists yet.
- `make signoff` has not yet run end to end on one commit: the clean rebuild of make-signoff-1
  stopped in the top's global route, and that of make-signoff-2 at the end of the top's
  global-route stage (see above).
- The top's layouts from top-r4 to top-e5 use the views of bank-r6; the flow at this commit rebuilds the partition as
  in bank-r9, whose setup margin is +0.23 ps.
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
| `make bank-clock`, `make bank-view-limits` | after `make bank-views`: the partition registers' clock latency at each corner beside the views, which the top's trunk needs, and the kit's 320 ps slew limit written into every input pin of the views |
| `make top-place`, `make top-cts`, `make top-route`, `make top-eco` to `make top-eco4`, `make top-final`, `make top-handoff` | the top by stage, the four timing ECO stages on the routed database and the hand-off views |
| `make signoff` | every level rebuilt, both sign-off runs and the project's own scripts (flat timing, port skew, SLVT share, floorplan and scan checks, shift flush, four-state reset run, proof of the timing exceptions) |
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
