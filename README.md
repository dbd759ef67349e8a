# Dinant-HLU

Dinant-HLU is the hash-table flow lookup unit of one packet-processing engine of a DPU. It holds
the engine's table of active flows, four ways by 256 rows in each of eight bank partitions, looks
up batches of eight keys and returns each lane's hit, way and action word in batch order. Misses
go to the engine's slow path, which installs and removes entries through the update port. The
unit is implemented in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts as two levels: the bank
partition `hlu_bank`, hardened once, and the top `hlu`, which places it eight times.

![hlu_bank placed](runs/hlu_bank_placed.png)

The picture is the partition after placement (run bank-p2): four key macros in mirrored columns
facing the compare column, the value macro upright at the south end, and the pins on the north edge.

## Status

This is the trial netlist: full-size RTL and testbench, both levels placed at 1.0 GHz with
setup met on placement parasitics; the top's global-route estimate still misses. Nothing is routed and nothing is signed off. Figures come from the runs named beside them
(records in `runs/`), made on the RTL of the commit that adds this table; the bench figures are from `signoff run signoff/hlu.toml --only
lock,design,bench` on that RTL.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank placed: WNS +2.8 ps, TNS 0 | bank-p2 |
| same, top level | first placement WNS -2,082 ps (write bus across the die); with the pair feed stage and placement regions: placed WNS +22.3 ps, TNS 0 (placement parasitics); a global-route estimate reads -703 ps | top-p1, top-p3 |
| hold at FF, uncertainty 8 ps | not measured after a clock tree | none |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.33 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only); 29.2% of the top's own cells at synthesis, 19.4% placed | bank-p2, top-p3 |
| partitions start at 46% utilization | 46.0% at floorplan, 47.6% placed | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | die 833.9 x 335.3 um (2.49:1), channels 11.93 um, band 120.4 um | top-p2 floorplan |
| partitions M1 to M6, top to M7, M8 and M9 power | set in the flow configurations | none routed |
| static IR drop at most 3% per rail (1% partition, 2% top) | 0.35% in hlu_bank, estimate without workload activity | bank-p1 |
| about 164,000 placed cells and 40 SRAM macros | about 206,000: 8 x 17,822 placed in the partitions (taps aside) and 63,897 of the top's own at synthesis, over the estimate; 40 macros | bank-p2, top-p2 synthesis |

### Closed

- RTL of every unit at full size, with the bank count fixed at 8 (40 SRAM macros).
- The message model of the ports and crossings (`model/hlu_ports.m`) and the coalescer models.
- hlu_bank placed on its designed floorplan with setup met at SS; the top placed with setup met
  on placement parasitics (top-p3).

### Open

- The top's placement (top-p3) meets setup only on placement parasitics: global routing on it
  did not converge (237 overflows at the band's bottom edge) and reads -703 ps. The scan chains
  at the top run to 2,087 flops, over the plan's 1,300, so the chain count must grow.
- All 12 bench runs pass on the RTL; mutants and coverage are not in CI yet.
- The top's synthesized netlist has 63,897 cells against the limits file's 40,000, and 29.2% of
  them are SLVT (19.4% once placed).
- Not run yet: coverage, mutants, gate-level simulation, the four-state Icarus run (Icarus 13
  does not read the hash package's array constants), scan stitching at the top, clock trees,
  routing, the full sign-off of either level, the ECO trials (DR-10 and the ECO 1 reserve on a
  copy of the placed database) and the placed timing of the arbitration loop (390 ps of slack
  unplaced).
- The total of about 206,000 cells is over the customer's estimate of 164,000; no logic was added
  or removed to move it.

## Using it

The tools are the machine's own: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off and is
required. Rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, the partition's flow through placement, the floorplan and scan check (and the same check on a bad input, which must fail), and the early sign-off of the placed partition and of the top's synthesized netlist |
| `make bench` | the testbench on the RTL of both levels through `signoff` |
| `make bank-place`, `make bank-abstract` | the partition through placement, and its abstract for the top |
| `make top-place` | the top through placement |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is not committed. Each stage restarts from the saved database of
the stage before it.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets and their derivations.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/runs.rst`: the table of runs and a record of each that decided something.
