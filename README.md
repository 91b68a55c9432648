# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout](runs/place_base.png)

The picture is the placed design of run `place_base` (cell density, the four datapath bands of
staging slices, the save-list banks and descriptor table in the north, the save context fenced west
and the restore context east).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `2630111` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `2630111` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `2630111` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `2630111` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `2630111` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 117,196 after synthesis (size check passes), 115,732 logic cells placed | run `place_base`, RTL at `2630111` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack +10.5 ps, no failing path | run `place_base`, placement parasitics, ideal clocks |
| hold at SS and FF | no violation | -61.5 ps at one endpoint, -1,325 ps in total, after 10,289 hold buffers | run `cts_balance`, placement parasitics |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| SLVT share | at most 32% of cells | 12.1% of logic cells after placement | run `place_base`; not judged on a routed design |
| static IR drop | at most 2% per rail | not yet measured | needs the routed design |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed | `doc/floorplan.rst`, run `place_base` |

Figures from the placed design rest on typical-only SRAM views and are estimates.

## Status

The RTL is frozen at commit `2630111`, with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off: the first full pass of the
flow has reached routing, and the whole `signoff run` has not yet run on a final database. Open items
are listed here, in `signoff/pending` and in the run records under `runs/`.

Closed: the specification and review table (DR-1 to DR-18); every unit and all 21 macros at full
size; the testbench and its reference model, written from the specification, with twelve runs
that pass on the RTL, accept both outcomes of the two races that the specification leaves open,
cover 99.8% of the lines and 99.0% of the branches, catch 29 of 30 and 19 of 20 mutants, and pass on the synthesized and the clocked netlists from random and all-ones starts (gatesim on the clocked database); both
modes' SDC; full scan with 16 chains and the own scan shift and four-state simulations; the clock
tree with `axi_clk` delayed to the `clk` registers that cross between the clocks, and setup and
hold repaired after it (`runs/cts_balance.rst`); CI with the sign-off of the sources and the flow
through global placement.

Open:

- Routing and GDS. Global routing overflowed over the datapath bands, where M6 is the only
  horizontal layer (design review row DR-10). With a 10% margin on M6 and the clock tree's spacing
  rule taken off, 426 routing cells still overflow after 15 iterations, most on M5 and M6. Three
  tries stopped in the flow's own steps after the route (incremental routing, then the parasitic
  estimate after antenna repair), so no global route database was written, and detailed routing
  has not run (`runs/route_first.rst`).
- The whole sign-off run in both modes at SS and FF, IR drop and power, and the ECO stage
  (`make eco`, written and not yet run) that is to repair the last timing misses on the routed
  database. A trial of the logic checks on the clocked netlist passed size, structure, crossings
  and equiv; rtl fails because synthesis names the bits of two-dimensional register arrays in
  another order than the check's own reading (`signoff/pending`).
- Hold after the tree: one endpoint at -61.5 ps and 10,289 hold buffers, most of them for scan
  inputs next to registers on another branch of the tree. Chains stitched in the order of the
  tree's leaves would need far fewer.
- `make signoff` has not yet run from a clean checkout.
- The cell count is more than twice the plan's estimate of 48,000, although `GANG_WIDTH` is at its
  lowest allowed value. The placed block holds about 28,700 flops, most of them storage that the
  specification calls for (three bits for each of 1,024 waves, two switch contexts, the
  double-buffered line-address table and the 128-entry address array).
- The late remap change, with design review rows DR-5 and DR-17.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run` on lock, design, bench, coverage, mutants and goals, then the flow through global placement with the floorplan and scan check, its failing case, the flow's traps on faulty inputs, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, into `build/flow`. |
| `make cell-count`, `make report-paths` | Cells by unit after synthesis, slack by class of path after placement. |
| `make cts`, `make route`, `make final` | The clock tree with its repair, routing, and the final database with its GDS. Routing and the steps after it run at 14 threads (`ROUTE_CORES`), the others at 8. |
| `make do-cts`, `make do-route`, `make do-final`, `make do-gds` | One stage again on the results already built, whatever their dates. |
| `make eco` | Timing repair on the routed database with its extracted parasitics, routed again where it changed, into the `eco` variant. |
| `make clock-report`, `make remap-points` | Insertion delay and skew of both clocks at all, port and crossing registers; setup slack at the two translation points of the late remap. `CLOCK_STAGE` names the database (default `6_final`). |
| `make check-vt-share` | SLVT share (at most 32%) and utilization of `FINAL_ODB`, with its failing case `check-vt-share-fault`. |
| `make check-gates` | The scan shift simulation through every chain and the four-state simulation of the netlist, each with its failing case. |
| `make signoff` | The flow to the final database, then `signoff run signoff/bernina_cse.toml` and the gate-level checks. Takes hours. |

`build/` is the only output folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and `rtl/macros/` with the behavioural models of the three SRAM macros |
| `tb/` | The testbench and its reference model |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | `config.mk` and the flow's Tcl hooks |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | The specification, interface, microarchitecture, verification, floorplan, design review and integration notes |
| `runs/` | The run table and records |
| `tests/cases/` | Faulty inputs for the project's own checks |
