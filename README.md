# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_base.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final
GDS of run `route_first` (`make gds-png`). M6 carries the horizontal wiring over the four datapath
bands of staging slices in the south, and the save-list banks and descriptor table sit in the
north. The placed design of run `place_base` is in `runs/place_base.png`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `2630111` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `2630111` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `2630111` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `2630111` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `2630111` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 117,196 after synthesis (size check passes), 115,732 logic cells placed | run `place_base`, RTL at `2630111` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack -591.7 ps, 3,079 endpoints missed, no repair after the tree | `signoff run`, run `signoff_first`, extracted parasitics |
| hold at SS and FF | no violation | -81.4 ps at FF, 1,234 endpoints, the worst on a scan input | `signoff run`, run `signoff_first`, extracted parasitics |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| SLVT share | at most 32% of cells | 10.4% of 141,063 cells | `make check-vt-share`, run `route_first` |
| static IR drop | at most 2% per rail | not yet measured | needs the routed design |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed | `doc/floorplan.rst`, run `place_base` |

Figures from the placed design rest on typical-only SRAM views and are estimates.

## Status

The RTL is frozen at commit `2630111`, with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. The first full pass of the
flow has reached GDS (run `route_first`), and the whole `signoff run` has judged it once (run
`signoff_first`): the sources, the bench, gatesim on the final netlist, the logic checks but rtl, and
placement, macros, grid, parasitics, corners and power pass. Timing, routing and the checks that
follow from routing fail. Each miss is listed in `signoff/pending` with its figure, and the run
records under `runs/` give the commit and run of every figure.

Closed: the specification and review table (DR-1 to DR-18); every unit and all 21 macros at full
size; the testbench and its reference model, written from the specification, with twelve runs that
pass on the RTL, accept both outcomes of the two races that the specification leaves open, cover
99.8% of the lines and 99.0% of the branches, catch 29 of 30 and 19 of 20 mutants, and pass on the
synthesized and the final netlists from random and all-ones starts; both modes' SDC; full scan with
16 chains, with the own scan shift simulation through every chain and the four-state simulation
passing on the final database; the clock tree with `axi_clk` delayed to the `clk` registers that
cross between the clocks (`runs/cts_balance.rst`); a first route and GDS; CI with the sign-off of
the sources and the flow through global placement.

Open:

- Routing. Global routing keeps 426 overflowing routing cells over the datapath bands, where M6 is
  the only horizontal layer (design review row DR-10). Detailed routing needs about 62 GB at this
  size, more than the machine's 48 GB without swap, and was stopped after two iterations with
  15,836 violations, which LVS sees as 798 shorts (`runs/route_first.rst`). More room for the
  crossings needs the floorplan again.
- Timing. No repair ran after the clock tree, and routing lengthened many nets: setup misses by
  591.7 ps at SS, hold by 81.4 ps at FF, and 1,930 pins exceed the slew limit
  (`runs/signoff_first.rst`). The ECO stage (`make eco`) that is to repair them on the routed
  database has not yet run.
- rtl check. Synthesis widens register arrays into a few wide words, so 6,786 of 27,323 registers
  did not pair with the RTL in a trial. `flow/synth.tcl` maps memories word by word ahead of the
  stock script. In a trial at the floorplan it left 2 registers that differ (`u_regs.first_code`,
  fed by error-code bits that synthesis holds constant) and 8 macro inputs undecided. It is to be
  taken into the next pass as the flow's `SYNTH_SCRIPT`.
- Hold buffers: 10,289 after the tree, most of them for scan inputs next to registers on another
  branch of the tree. Chains stitched in the order of the tree's leaves would need far fewer.
- `make signoff` has not yet run from a clean checkout. Its steps ran one by one in this pass.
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
| `make cts`, `make route`, `make final` | The clock tree with its repair, routing, and the final database with its GDS. Routing and the steps after it run at 14 threads (`ROUTE_CORES`), the others at 8. Detailed routing needs about 62 GB of memory. |
| `make do-cts`, `make do-route`, `make do-final`, `make do-gds` | One stage again on the results already built, whatever their dates. |
| `make eco` | Timing repair on the routed database with its extracted parasitics, routed again where it changed, into the `eco` variant. |
| `make clock-report`, `make remap-points` | Insertion delay and skew of both clocks at all, port and crossing registers; setup slack at the two translation points of the late remap. `CLOCK_STAGE` names the database (default `6_final`). |
| `make check-vt-share` | SLVT share (at most 32%) and utilization of `FINAL_ODB`, with its failing case `check-vt-share-fault`. |
| `make check-gates` | The scan shift simulation through every chain and the four-state simulation of the netlist, each with its failing case. |
| `make gds-png`, `make congestion-png` | Pictures of the final GDS's signal wiring and of one layer's use after global routing, into `runs/`. |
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
