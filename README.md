# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_base.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final GDS
of run `route_clean` (`make gds-png`). M6 carries the horizontal wiring over the four datapath bands
of staging slices in the south, and the save-list banks and descriptor table sit in the north. The
placed design of run `place_base` is in `runs/place_base.png`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `94c9026` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 116,247 after synthesis (size check passes), 140,123 placed after the tree, repair and routing | `signoff run`, run `signoff_clean` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack -415.6 ps, 910 endpoints missed, no repair after routing | `signoff run`, run `signoff_clean`, extracted parasitics |
| hold at SS and FF | no violation | -120.1 ps at SS, -132.9 ps at FF (681 endpoints), the worst on a scan input | `signoff run`, run `signoff_clean`, extracted parasitics |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run --only mutants` |
| SLVT share | at most 32% of cells | 11.5% of 140,123 cells | `make check-vt-share`, run `route_clean` |
| static IR drop | at most 2% per rail | 7.74% on VDD, 7.03% on VSS; with the new grid 1.14% and 1.16% on the placed design, not yet signed off | `signoff run`, run `signoff_clean`; `make grid-drop`, run `grid_place` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed | `doc/floorplan.rst`, run `place_base` |

Figures from the placed design rest on typical-only SRAM views and are estimates.

## Status

The RTL is frozen at commit `94c9026` (three changes since `2630111`, each with its reason in
`doc/floorplan.rst`), with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. `make signoff` has run
once from a clean checkout (commit `e3ab8bd`, runs `route_clean` and `signoff_clean`): the flow to
GDS in 2 h 5 min, then every check of `signoff run` in both modes at SS, TT and FF with extracted
parasitics, then the project's own checks. Its verdict is SIGNOFF FAIL: 19 checks pass (the
sources, the bench, coverage, mutants, gatesim on both netlists, equiv, structure, crossings, size,
placement, macros, grid, parasitics, corners, power, sdc, constrained, exceptions, goals); rtl,
slack, electrical, clocks, routing, drc, lvs, ir and record miss. Each miss is listed in
`signoff/pending` with its figure, and the run records under `runs/` give the commit and run of
every figure. The own checks (scan shift through all 16 chains, four-state simulation, SLVT share
and utilization, clock report) pass on the same database.

Closed: the specification and review table (DR-1 to DR-18); every unit and all 21 macros at full
size; the testbench and its reference model, written from the specification, with twelve runs that
pass on the RTL, accept both outcomes of the two races that the specification leaves open, cover
99.8% of the lines and 99.0% of the branches, catch 29 of 30 and 19 of 20 mutants, and pass on the
synthesized and the final netlists from random and all-ones starts; both modes' SDC, with the
clock window of design review row DR-9 carried between the two clocks only; full scan with 16
chains, with the own scan shift simulation through every chain and the four-state simulation
passing on the final database; the clock tree with `axi_clk` delayed to the `clk` registers that
cross between the clocks (within 14.0 ps of them on the final database); synthesis that keeps the
register arrays' names (`flow/synth.tcl`); a route and GDS from a clean checkout; CI with the
sign-off of the sources and the flow through global placement.

Open:

- Routing. Global routing keeps 455 overflowing routing cells over the datapath bands, where M6 is
  the only horizontal layer (design review row DR-10). Detailed routing takes about 49 GB at 14
  threads, so the machine needs swap beside its 48 GB, and is stopped after two iterations with
  14,928 violations, which LVS sees as 832 shorts (`runs/route_clean.rst`). More room for the
  crossings needs the floorplan again.
- Timing. Setup misses by 415.6 ps at SS and hold by 132.9 ps at FF after routing, and 1,600 pins
  exceed the slew limit at SS (`runs/signoff_clean.rst`), with no repair after routing in
  `make signoff`. The repair on the routed database (then `make eco`, run `eco_clean`) took setup
  to -220.8 ps, hold to -3.8 ps and the slew misses to 859 pins, judged by a partial
  `signoff run`; the rest of setup most likely comes from the router's detours over the bands. That
  repair is now a stage of `make signoff` (`make route-repair`), in rounds with the routes extracted
  again, and timing is also repaired at global routing; neither has run on a whole flow yet.
- Clock slew. 81 of 28,601 clock pins exceed the 60 ps limit at TT on the final database of run
  `signoff_clean`, the worst 419.4 ps on the four `u_save_lists/held_wave` flops, whose leaf wire has
  122 ps of wire delay at FF over about 30 um. The designed tree (run `cts_designed`) keeps every
  clock pin under 45 ps at TT with placement parasitics (64.7 ps before); its routed figure is not
  yet measured. Its skew, 109.8 ps at SS by the clock report, misses the 60 ps target, mostly
  between gated branches.
- IR drop. Sign-off read 7.74% against 2% at the staging slices, where the former grid had no M8.
  The grid now has M8 pairs over the bands and wide M5 over every macro, and the flow's drop analysis
  of the placed design reads 1.14% on VDD and 1.16% on VSS (run `grid_place`). Its stacks take 28 to
  30 of the 525 M6 tracks and about 50 of the 130 M7 tracks over each slice. It has not yet been
  routed or signed off.
- rtl check: 2 of 29,022 registers (`u_regs.first_code[2:1]`, whose partners synthesis holds
  constant) and 8 macro write enables undecided through them.
- Sign-off record: `runs/signoff.csv` holds the figures of run `signoff_first`; a whole run with
  `--record` on the design to be signed off is to replace it.
- Hold buffers: 18,830 after the stock tree, most of them for scan inputs next to registers on
  another branch. With the chains stitched again in leaf order after the designed tree, and the
  clock gates placed, the same step inserts 1,332 (run `cts_designed`); a route of that database
  is still to come.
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
| `make ci` | The test command: `signoff run` on lock, design, bench, coverage and mutants with the bench's throughput and latency printed, then the flow through global placement with the floorplan and scan check, its failing case, the flow's traps on faulty inputs, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, into `build/flow`. |
| `make cell-count`, `make report-paths` | Cells by unit after synthesis, slack by class of path after placement. |
| `make cts`, `make route`, `make final` | The clock tree with its repair, routing with repair after global routing, and the final database with its GDS. Routing and the steps after it run at 14 threads (`ROUTE_CORES`), the others at 8. Detailed routing needs about 62 GB of memory. |
| `make do-cts`, `make do-route`, `make do-final`, `make do-gds` | One stage again on the results already built, whatever their dates. |
| `make route-repair` | Repair of the routed database of `base` with its extracted parasitics, routed again where it changed and extracted again for up to three rounds, into the `repaired` variant, then its final report and GDS. |
| `make clock-report`, `make remap-points` | Insertion delay and skew of both clocks at all, port and crossing registers; setup slack at the two translation points of the late remap. `CLOCK_STAGE` names the database (default `6_final`) of `FINAL_VARIANT` (default `repaired`). |
| `make grid-drop` | The grid of `flow/pdn.tcl` built on the placed database, its static drop on both rails before routing, and the M6 and M7 tracks that it takes over each slice (`GRID_PDN=` judges the database's own grid). |
| `make check-vt-share` | SLVT share (at most 32%) and utilization of `FINAL_ODB` (the repaired final database), with its failing case `check-vt-share-fault`. |
| `make check-gates` | The scan shift simulation through every chain and the four-state simulation of the netlist, each with its failing case. |
| `make gds-png`, `make congestion-png` | Pictures of the final GDS's signal wiring and of one layer's use after global routing, into `runs/`. |
| `make signoff` | The flow to the final database, the repair after routing, then `signoff run signoff/bernina_cse.toml` and the gate-level checks on the repaired database. Takes hours. |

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
