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
| static IR drop | at most 2% per rail | 7.74% on VDD, 7.03% on VSS; with the new grid 1.73% and 1.74% on the placed design by the flow's analysis, not yet signed off | `signoff run`, run `signoff_clean`; `make grid-drop`, run `trial_gridnarrow` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed | `doc/floorplan.rst`, run `place_base` |

Figures from the placed design rest on typical-only SRAM views and are estimates.

## Status

The RTL is frozen at commit `94c9026` (three changes since `2630111`, each with its reason in
`doc/floorplan.rst`), with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. The last whole
`make signoff` ran from a clean checkout of commit `e3ab8bd` on the RTL at `2630111` (runs
`route_clean` and `signoff_clean`): the flow to GDS in 2 h 5 min, then every check of `signoff run`
in both modes at SS, TT and FF with extracted parasitics, then the project's own checks. Its verdict
was SIGNOFF FAIL: 19 checks passed (the sources, the bench, coverage, mutants, gatesim on both
netlists, equiv, structure, crossings, size, placement, macros, grid, parasitics, corners, power,
sdc, constrained, exceptions, goals); rtl, slack, electrical, clocks, routing, drc, lvs, ir and
record missed. Each miss is listed in `signoff/pending` with its figure, and the run records under
`runs/` give the commit and run of every figure. The own checks (scan shift through all 16 chains,
four-state simulation, SLVT share and utilization, clock report) passed on the same database. The
reworked flow (run `route_closure1`, commit `cda9fee`) reached global routing and was stopped in
hold repair there, so no sign-off has judged the present design.

Closed: the specification and review table (DR-1 to DR-19, with DR-20 to DR-24 open); every unit and
all 21 macros at full size; the testbench and its reference model, written from the specification,
with twelve runs that pass on the RTL, the reset entry of each domain among their cases, accept both
outcomes of the two races that the specification leaves open, cover 99.8% of the lines and 99.0% of
the branches and catch 29 of 30 and 19 of 20 mutants; both modes' SDC, with the clock window of design
review row DR-9 carried between the two clocks only; full scan with 16 chains, stitched again in
clock-leaf order after the tree; a designed clock tree with placed clock gates, which met setup after
its repair with 4,687 hold buffers where the stock tree needed 18,830 (run `route_closure1`); repair
at global routing and after routing as stages of the flow (`make route-repair` in `make signoff`);
synthesis that keeps the register arrays' names (`flow/synth.tcl`); CI with the sign-off of the
sources, the bench's figures and the flow through global placement.

Open:

- Routing. The datapath bands keep overflow at global routing, since M6 is the only horizontal layer
  over the staging slices (design review rows DR-10 and DR-20). At stock margins without the tree the
  present arrangement kept 308 overflowing routing cells, 243 over the outer save slices that the
  drain controller's nets cross; four other arrangements did worse (`runs/floorplan_trials.rst`, and
  the budget in `doc/floorplan.rst`, Band crossings). With the new power grid run `route_closure1`
  kept 646 (M5 382). The last detailed route (`route_clean`) stopped after two iterations with 14,928
  violations, which LVS saw as 832 shorts. The flow allows the overflow (`CSE_ALLOW_OVERFLOW`), takes
  the clock tree's rule off for the router and lowers the M6 margin to 10% until the bands route
  clean.
- Timing. After routing, `signoff_clean` missed setup by 415.6 ps at SS and hold by 132.9 ps at FF,
  with 1,600 slew misses at SS. In `route_closure1` the repair at global routing took setup from
  -415.0 to -0.03 ps, and hold repair then stalled at -124.8 ps on a scan input of the save-list
  holding registers, whose gated clock leaf is detoured over the congested banks
  (`runs/route_closure1.rst`). The repair after routing has not yet run on a routed database.
- Clock slew. 81 of 28,601 clock pins exceeded the 60 ps limit at TT in `signoff_clean`, the worst
  419.4 ps on that same leaf. The designed tree keeps every clock pin under 45 ps at TT with placement
  parasitics (run `cts_designed`); its routed figure is not yet measured. Its skew, 109.8 ps at SS by
  the clock report, lies mostly between gated branches.
- IR drop. Sign-off read 7.74% against 2% in `signoff_clean`. The grid with M8 over the bands reads
  1.14% and 1.16% in the flow's own analysis of the placed design (run `grid_place`), but its stacks
  and straps over the slices take routing tracks (DR-20). With the M5 macro straps narrowed to
  0.216 um a global route without the tree kept 318 overflowing cells instead of 440, and the same
  analysis reads 1.73% and 1.74% (runs `trial_grid` and `trial_gridnarrow`).
- rtl check: 2 of 29,022 registers (`u_regs.first_code[2:1]`) did not pair in `signoff_clean`. The RTL
  at `94c9026` stores only the error-code bit that can differ; the check has not yet run on it.
- Sign-off record: `runs/signoff.csv` holds the figures of run `signoff_first`; a whole run with
  `--record` on the design to be signed off is to replace it.
- Review rows DR-20 to DR-24: the grid's routing cost, the drop derivation, the descriptor table's
  clock leaf, chains that end on port registers and the reading of the port skew bound.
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
| `make route-trial`, `make drc-png` | A global route of a placed database without the tree, with its use by layer and a picture, to judge a floorplan; the router's violations of one iteration by layer and region, with a picture. |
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
