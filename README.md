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

This is the trial netlist: full-size RTL and testbench, both levels synthesized and placed at
1.0 GHz. Nothing is routed and nothing is signed off. Figures come from commit `FIGURES_COMMIT`
and the runs named beside them (records in `runs/`).

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps | hlu_bank placed: WNS +2.8 ps, TNS 0 | bank-p2 |
| same, top level | TOP_WNS | TOP_RUN |
| hold at FF, uncertainty 8 ps | not measured after a clock tree | none |
| latency at most 11 cycles without bank conflicts | 9 cycles (`FIGURE latency_cycles`) | bench, workload run |
| one batch every 3 cycles at 8 banks in the sustained workload | 2.306 cycles (`FIGURE batch_cycles`) | bench, workload run |
| SLVT at most 25% of cells | 0% in hlu_bank (LVT only) | bank-p2 |
| partitions start at 46% utilization | 46.0% at floorplan, 47.6% placed | bank-p2 |
| outline about 2.5:1, long edge north, channels at most 12 um | TOP_OUTLINE | TOP_RUN |
| partitions M1 to M6, top to M7, M8 and M9 power | set in the flow configurations | none routed |
| static IR drop at most 3% per rail (1% partition, 2% top) | 0.35% in hlu_bank, estimate without workload activity | bank-p1 |
| about 164,000 placed cells and 40 SRAM macros | CELL_TOTAL | bank-p2, TOP_RUN |

### Closed

- RTL of every unit at full size, with the bank count fixed at 8 (40 SRAM macros).
- The message model of the ports and crossings (`model/hlu_ports.m`) and the coalescer models.
- hlu_bank placed on its designed floorplan with setup met at SS.

### Open

OPEN_ITEMS

## Using it

The tools are the machine's own: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off and is
required. Rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, the partition's flow through placement, the floorplan and scan check, and the early sign-off of the placed partition |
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
