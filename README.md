# Dinant-HLU

Dinant-HLU is the hash-table flow lookup unit of one packet-processing engine of a DPU. It holds
the engine's table of active flows, four ways by 256 rows in each of eight bank partitions, looks
up batches of eight keys and returns each lane's hit, way and action word in batch order. Misses
go to the engine's slow path, which installs and removes entries through the update port. The
unit is implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two levels: the bank
partition `hlu_bank`, hardened once, and the top `hlu`, which places it eight times.

![hlu_bank routed](runs/hlu_bank_routed.png)

The picture is the routed partition (run bank-r6): four key macros in mirrored columns beside
the compare column, the value macro upright at the south end, and the pins on the north edge.
The top's placement (run top-p6) is in `runs/hlu_placed.png`, and its dirty route (run top-r1) in
`runs/hlu_routed.png`.

## Status

The RTL is frozen at commit 53c3ec6. The partition `hlu_bank` is routed to GDS with its
hand-off views and is signed off: `signoff run signoff/hlu_bank.toml` ends SIGNOFF PASS (run
bank-s1, repeated on commit d4326f6 with the same figures). The top `hlu` has reached GDS, but
dirty: its detailed routing ran two passes only and left 16,742 router violations, nearly all in
the band over the partitions' north edges, and on global-route parasitics after its clock tree
hold reads -162 ps and setup -102 ps (run top-r1). The top's first full sign-off on that layout
(run top-s1) ends SIGNOFF FAIL with 20 checks passed: equivalence, the bench, gate-level
simulation, IR drop and the constraint checks pass, while slack, electrical limits, clocks, LVS,
DRC and routing (the router's leftovers) and the partition's abstract fail, as listed in
`signoff/pending`. The project's own scripts ran on the routed levels through `make signoff`, and
flat timing shows the partitions clocked up to 142 ps after the band. A new clock tree with bounded leaves and scan chains that
follow them (run top-c3) cuts the tree's delay cells from 9,864 to 3,951 but still misses hold
at global route, now on a few upper clock nets that detour.

Figures come from the runs named beside them, whose records are in `runs/`. This table was
written at commit 2f70913. The top's placed and routed databases come from the RTL of commit
d4326f6, before the freeze, which differs from the frozen RTL only by the kept module
`hlu_bank_candidates` (run eco-trial). The partition's netlist was synthesized before the hash
package was rewritten as flat vectors, and sign-off's equivalence check proves it against the
current RTL.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank sign-off: setup WNS +4.3 ps, TNS 0 | bank-s1 |
| same, top level | sign-off of the dirty layout: setup WNS -156.4 ps, 63 endpoints; -102.1 ps on global-route parasitics after the clock tree of top-c2 (placed +60.5 ps, -45.8 ps after the tree on placement parasitics); -80.1 ps with the tree of top-c3 | top-s1, top-p6, top-c2, top-r1, top-c3 |
| hold at FF, uncertainty 8 ps | hlu_bank sign-off: +0.25 ps; top sign-off: -142.4 ps, 3,934 endpoints; top: -162.2 ps on global-route parasitics (+9.0 ps on placement parasitics, with 9,817 delay cells); -156.6 ps with the tree of top-c3 (3,951 delay cells) | bank-s1, top-s1, top-c2, top-r1, top-c3 |
| arbitration loop keeps 190 ps for B0 | frozen RTL, placed: +126.8 ps over the whole loop, short, because placement repair did not see the loop's 810 ps limit (fixed in the flow since); +240.0 ps once repaired to it | eco-trial |
| compare path keeps 150 ps for B0 | 156.8 ps placed; not read again after routing | bank-p1 |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.33 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only); 19.69% of the top's routed cells | bank-r6, top-s1 |
| partitions start at 46% utilization | 46.0% at floorplan | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | die 833.9 x 335.3 um (2.49:1), channels 11.93 um, band 120.4 um | top-p6 floorplan |
| clock-pin slew at TT at most 60 ps, port-register skew within 5% | hlu_bank: 22.2 ps, 26.7 ps | bank-r6 |
| static IR drop at most 1% in the partition, 2% at the top | hlu_bank 0.43% (sign-off); top 1.81% (sign-off, static, supplies at the 104 pin shapes on M9) | bank-r6, top-s1 |
| ECO 1 and ECO 2 add at most 300 cells each | ECO 2: 56 cells (trial synthesis); ECO 1: 275 cells created and 64 removed when spliced into the placed top of the frozen RTL | eco-trial |
| mutants: 26 of 30, and 14 of 20 in control logic | top 30/30 and 20/20; hlu_bank 27/30 and 17/20 from the top's bench, 29/30 and 18/20 with the partition's bench | CI |
| coverage 90% of lines and branches | hlu_bank 100% and 100%; top 99.7% and 99.6% | CI |
| about 164,000 placed cells and 40 SRAM macros | about 224,000: 8 x 19,633 cells in the routed partition and 66,649 in the placed top, taps and fill aside, before the top's clock tree; 40 macros | bank-r6, top-p6 |

### Closed

- RTL of every unit at full size, `NUM_BANKS` = 8 for the 40 SRAM macros, frozen at commit 53c3ec6
  after the kept module at each bank pick's input, which lets ECO 1 splice in as a patch.
- The bench: 12 runs pass on the RTL of both levels; mutants and coverage meet their bars and run
  in CI. The conflict run checks exact replay counts across update reservations, which catches a
  round-robin pointer that moves while a bank is held.
- A formal check of the valid pair on the partition (`make formal-pair`, in CI), which covers the
  one mutant that the ports cannot reach.
- CI (`.ci/run`, which calls `make ci`): 19 of 19 steps passed on a clean checkout of commit
  ce2ad14 with an empty `HOME`, in 13.5 minutes.
- Both levels placed on their designed floorplans with setup met within 50 ps at SS (bank-p2,
  top-p6).
- Scan: 23 chains of at most 1,209 flops, held to the chain rules by the CI check, and each
  flushed by the project's own shift simulation on the placed top and on the routed partition.
- hlu_bank: clock tree, routing, GDS, views one corner a session (bank-r6), and SIGNOFF PASS on
  the full sign-off (bank-s1), gate-level simulation from random starts included.
- `make signoff` ran from a clean checkout of commit 53c3ec6 (run make-signoff-1): the partition
  rebuilt to GDS in 38 minutes, and the top through its clock tree.
- The B0 trials of both ECOs (DR-10, R2-1).

### Open

- The top's timing after its clock tree. With the tree of top-c2, hold reads -162 ps and 4,650
  pins are over their slew limit on global-route parasitics, and the flow's repair at global
  route did not get through hold (run top-r1). The tree of top-c3 bounds every leaf to 60 um and
  stitches the chains leaf by leaf, but a few upper clock nets detour at global route and hold
  there still reads -157 ps; their buffers need to sit at their loads' centre. The reordered
  chains have not been flushed by the shift simulation or held to the chain rules yet.
- The top's detailed routing does not converge in reasonable time on the present tree: 58,946
  violations after the first pass and 16,742 after the second, in the band over the partitions'
  north edges, where shorts to VSS on M4 also appear. The GDS of run top-r1 carries them.
- The top's sign-off (run top-s1, misses listed in `signoff/pending`). Its hand-off views (`make
  top-handoff`) were written from the dirty layout only to prove the target. The ECO stage on the
  routed top (`make top-eco`) has run only on a copy of the partition.
- The partition rebuilt from a clean checkout misses hold by 2.5 ps at two SRAM address pins
  (run make-signoff-1), so the signed-off partition is the one of run bank-r6. The SRAM inputs
  need a larger hold margin in the flow.
- The loop's 810 ps limit now survives the scan swap in the flow's constraints; no placement has
  run with it yet.
- Flat timing and port skew across the levels fail on the routed top (run top-s1): the partition
  trunk, balanced on placement estimates, clocks the partitions 22 to 142 ps after the band.
- `make signoff` has not yet run end to end on one commit: the clean rebuild stopped in the top's
  global route (make-signoff-1), and the scripts ran separately on the routed levels (top-s1).
- Each top stage reuses the database of the stage before when it exists, rather than comparing
  the content of its inputs as the partition's stages do.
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
| `make top-place`, `make top-cts`, `make top-route`, `make top-eco`, `make top-final`, `make top-handoff` | the top by stage, the timing ECO on the routed database and the hand-off views |
| `make signoff` | every level rebuilt, both sign-off runs and the project's own scripts (flat timing, port skew, SLVT share, floorplan and scan checks, shift flush, four-state reset run) |
| `make eco-trial` | trial synthesis of the B0 changes against A0 |
| `make formal-pair` | the proof that a row with a broken valid pair never matches while PARITY_EN is set |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed. Each stage restarts from the saved database of
the stage before it.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets and their derivations.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each that decided something.
