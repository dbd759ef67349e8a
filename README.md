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
The top's placement (run top-p6) is in `runs/hlu_placed.png`.

## Status

The partition `hlu_bank` is routed to GDS with its hand-off views and is signed off: `signoff
run signoff/hlu_bank.toml` ends SIGNOFF PASS (run bank-s1). The top `hlu` is placed, its clock
tree is built with hold repaired, and global routing after the tree ends without overflow. The
top is not yet detail-routed or signed off, and the RTL is not frozen.

Figures come from the runs named beside them, whose records are in `runs/`. This table was
written at commit 7bd474b. The top's netlist comes from the RTL of that commit, apart from the
assertion-only module `hlu_reset_seen`, which synthesis removes. The partition's netlist was
synthesized before the hash package was rewritten as flat vectors, and sign-off's equivalence
check in bank-s1 proves it against the current RTL.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank sign-off: setup WNS +4.3 ps, TNS 0 | bank-s1 |
| same, top level | WNS -43.2 ps, TNS -122 ps on global-route parasitics with ideal clocks (placed +60.5 ps); after the clock tree -45.8 ps on placement parasitics | top-p6, top-c2 |
| hold at FF, uncertainty 8 ps | hlu_bank sign-off: +0.25 ps; top: +9.0 ps after the clock tree on placement parasitics, with 9,817 delay cells | bank-s1, top-c2 |
| arbitration loop keeps 190 ps for B0 | +192.6 ps row to row, +299.6 ps pending to pending (global-route parasitics) | top-p6 |
| compare path keeps 150 ps for B0 | 156.8 ps placed; not read again after routing | bank-p1 |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.33 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only); 23.1% of the top's placed cells | bank-r6, top-p6 |
| partitions start at 46% utilization | 46.0% at floorplan | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | die 833.9 x 335.3 um (2.49:1), channels 11.93 um, band 120.4 um | top-p6 floorplan |
| clock-pin slew at TT at most 60 ps, port-register skew within 5% | hlu_bank: 22.2 ps, 26.7 ps | bank-r6 |
| static IR drop at most 1% in the partition, 2% at the top | hlu_bank 0.43% (sign-off); top not analysed | bank-r6 |
| ECO 1 and ECO 2 add at most 300 cells each | ECO 2: 56 cells; ECO 1: 194 cells of logic, but a splice into the placed A0 replaces the arbiters' whole logic | eco-trial |
| mutants: 26 of 30, and 14 of 20 in control logic | top 30/30 and 20/20; hlu_bank 27/30 and 17/20 from the top's bench, 29/30 and 18/20 with the partition's bench | CI |
| coverage 90% of lines and branches | hlu_bank 100% and 100%; top 99.7% and 99.6% | CI |
| about 164,000 placed cells and 40 SRAM macros | about 224,000: 8 x 19,633 cells in the routed partition and 66,649 in the placed top, taps and fill aside, before the top's clock tree; 40 macros | bank-r6, top-p6 |

### Closed

- RTL of every unit at full size, `NUM_BANKS` = 8 for the 40 SRAM macros.
- The bench: 12 runs pass on the RTL of both levels; mutants and coverage meet their bars and run in CI.
- CI (`make ci`): 17 of 17 steps passed on a clean checkout of commit a8c8eb9 with an empty
  `HOME`, in 16.2 minutes.
- Both levels placed on their designed floorplans with setup met within 50 ps at SS (bank-p2,
  top-p6), the loop keeping its 190 ps.
- Scan: 23 chains of at most 1,209 flops, held to the chain rules by the CI check, and each
  flushed by the project's own shift simulation on the placed top and on the routed partition.
- hlu_bank: clock tree, routing, GDS, views one corner a session (bank-r6), and SIGNOFF PASS on
  the full sign-off (bank-s1), gate-level simulation from random starts included.
- The B0 trials of both ECOs (DR-10, R2-1).

### Open

- The top after its clock tree (top-c2): hold converges only with 9,817 delay cells, mostly on
  scan hops between clock leaves and on input ports, so the scan chains should follow the clock
  leaves. Setup after the tree reads -45.8 ps on placement parasitics, and timing on global-route
  parasitics was not read. Detailed routing, GDS, the top's views and its sign-off were not run.
- The flow's own constraints leave `scan_mode` free, and its path into the APB read data (-301 ps
  in the flow, untimed in sign-off, where `scan_mode` is held at 0) takes repair effort.
- RTL freeze is not declared. Before it: a kept module boundary at the arbiter's pick input so that
  ECO 1 stays a patch (run eco-trial); the update port's clear input (-41.5 ps) and a band scan
  chain's end (-43.2 ps) at global route of top-p6.
- The project's flat timing, port-skew and SLVT scripts have run only on placed data; `make
  signoff` has not run end to end.
- A valid-pair error cannot be injected through the ports, so that check survives as a mutant
  and waits for a formal check. Counter saturation (about four billion events away) is the only
  code the bench does not reach.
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
| `make ci` | the test command: lock, design, bench, mutants and coverage of both levels, the partition's flow through placement, the floorplan and scan check and the partition's shift flush (each also on a bad input, which must fail), and the early sign-off of the placed partition and of the top's synthesized netlist |
| `make bench` | the testbench on the RTL of both levels through `signoff` |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final`, `make bank-views` | the partition by stage, to GDS and its views for the top |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top by stage |
| `make signoff` | every level rebuilt, both sign-off runs and the project's own scripts (flat timing, port skew, SLVT share, floorplan and scan checks, shift flush, four-state reset run) |
| `make eco-trial` | trial synthesis of the B0 changes against A0 |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed. Each stage restarts from the saved database of
the stage before it.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets and their derivations.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each that decided something.
