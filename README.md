# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_closure6.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final GDS
of run `closure6` (`make gds-png`), which the router left without a violation. M6 carries the
horizontal wiring over the four datapath bands of staging slices in the south, and the save-list
banks and descriptor table sit in the north. Run `closure6` built the design from an empty build
folder at commit `73149b6` (`runs/closure6.rst`), and the figures below come from the sign-off of
its final database of `base` unless a row names another run. That sign-off's routing check had not
ended when these figures were written. The design is not signed off.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `94c9026` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 116,542 after synthesis, 129,268 in the final database, size check passes | `signoff run` and `make check-vt-share`, run `closure6` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack -19.5 ps, 5 endpoints missed, TNS -43 ps (-59.7 ps and 176 endpoints in `closure4`); no repair after routing | `signoff run`, run `closure6`, extracted parasitics |
| hold at FF | no violation | -6.3 ps, 14 endpoints (-7.1 ps, 9 endpoints in `closure4`) | `signoff run`, run `closure6` |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run`, run `closure3` |
| SLVT share | at most 32% of cells | 11.8% of 129,268 cells | `make check-vt-share`, run `closure6` |
| static IR drop | at most 2% per rail | 0.89% on VDD, 0.92% on VSS | `signoff run`, run `closure6` |
| clock pin slew at TT | at most 60 ps | 168 of 28,634 pins over, worst 219.4 ps on one leaf beside the global route's overflow (249 and 118.4 ps in `closure4`) | `signoff run`, run `closure6` |
| port skew | registers on port paths within 5% of the period (58.8 ps) of the mean | passes (63.2 ps at one register in `closure4`) | `signoff run`, run `closure6` |
| slew at SS | at most 320 ps | 61 pins over, worst 442.4 ps (288 over, worst 436 ps in `closure4`) | `signoff run`, run `closure6` |
| power at the workload | reported | 186.7 mW | `signoff run`, run `closure3` |
| routing | no open or short, DRC clean | `closure6`: 214 overflowing edges at global route beside save-list bank 3 (M6 margin 10%), no router violation after eight iterations, LVS clean, DRC clean; routing check not yet ended. `closure4`: LVS clean, DRC failed M7.W.3 (222 markers) | `signoff run`, runs `closure6` and `closure4` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed, 50.2% in the final database | `doc/floorplan.rst`, run `place_base`; `make check-vt-share`, run `closure6` |
| late remap change | at most 5% of placed instances changed | 3.53% (4,484 of 126,927) on the final database of `closure4`, equivalent to the patched RTL by sign-off's equiv check, translation points met by 165.8 ps or more; changed nets not routed | `runs/eco_fit.rst` |

Timing and power figures of paths and pins that touch the SRAM macros rest on their typical-only
views and are estimates.

## Status

The RTL is frozen at commit `94c9026`, with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. The last whole run
(`closure6`, `runs/closure6.rst`) built the design from an empty build folder at commit `73149b6`
to its final database and GDS, and `signoff run` with `--record` and the project's own checks were
run on the final database of `base`, since the repair after routing has not yet run to its end.
When this was written every check of that run had ended but the routing check: lock, size,
placement, structure, design, bench, grid, crossings, equiv, coverage, lvs, drc (its pending row
removed), gatesim, macros, parasitics, corners, power, ir, mutants, rtl, exceptions, constrained
and sdc pass, and slack, electrical and clocks are open. The project's own checks passed on that
database. Every miss stands in `signoff/pending` with its figure and run. The flow at the head of
main also splits leaf clock nets wider than 20 um (`flow/clock_spread.tcl`), which run
`closure6_split` judged at the clock tree and global routing only.

Closed: the specification and review table (DR-1 to DR-24, with DR-10, DR-20 to DR-22 open); every
unit and all 21 macros at full size; the testbench and its reference model, written from the
specification, with twelve runs that pass on the RTL and both netlists, the reset entry of each
domain among their cases, 99.8% of lines and 99.0% of branches covered and 29 of 30 and 19 of 20
mutants caught; both modes' SDC; full scan with 16 chains, stitched again in clock-leaf order after
the tree and never ending on a port register; a designed clock tree with placed clock gates; repair
at global routing; the rtl check (every register pairs, runs `closure2`, `closure3` and `closure6`); the power grid (0.89% on
VDD and 0.92% on VSS at sign-off, run `closure6`); DRC and LVS clean (run `closure6`); CI with the sign-off of the sources, the bench's figures and
the flow through global placement; the late remap change as a patch with its own bench
(`eco/remap.patch`, its function sign-off passes), the ECO script and its sign-off configuration;
the hand-off views (`make views`) of `closure3`'s final database with its sign-off SPEF, read with
every SPEF name and constraint matched, with a late and an early Liberty model for each corner that
match flat timing at the ports within 3.3 ps (`runs/views_fix.rst`), and the integration notes
(`doc/integration.rst`).

Open:

- Routing. Run `closure6` routed without a router violation after eight iterations, and its LVS
  and DRC are clean with the 0.312 um macro straps, which removed `closure4`'s 222 M7.W.3 markers.
  Its global route kept 214 overflowing edges beside save-list bank 3 with the M6 margin at 10%
  (design review row DR-10); at the platform's 25% the tree of `closure4` kept 612. With the leaf
  split, the global route of `closure6_split` kept 20. The router peaked at 47.6 GB, over the target
  of about 40 GB. The sign-off routing check of `closure6` had not ended when this was written.
- Timing. Setup -19.5 ps at SS (5 endpoints), hold -6.3 ps at FF (14 endpoints) and 61 slew misses
  at SS in `closure6`, after a repair at global routing that aims 50 ps, 25 ps and 25% inside the
  limits (`closure4`: -59.7 ps, 176 endpoints; -7.1 ps; 288). The repair after routing, which
  removes every signal wire after its repair and routes the whole design again, has not yet run to
  its end.
- Clocks. 168 clock pins over 60 ps at TT in `closure6` (worst 219.4 ps, on a leaf of 13 registers
  spread over 31 x 27 um whose buffer stands where the global route kept its overflow; `closure4`:
  249 and 118.4 ps). The leaf split now in the flow takes the worst pin at TT on the placement
  estimate from 130.9 to 22.9 ps (`closure6_split`); it has not been routed. Port skew passes.
- The late remap change. The script changes 3.53% of placed instances on `closure4`'s final
  database and passes sign-off's equivalence check there, but its changed nets are not yet routed,
  and no other check of its configuration has run (`runs/eco_fit.rst`). It has not been run on the
  final database of `closure6`.
- `make signoff` builds both designs and judges each with the command and the own checks; it has not
  yet run to its end. The flow keeps a stage whose inputs are unchanged in content, so that a whole
  run can go on from one day's results to the next (`scripts/stage_inputs.py`).
- Release 1.0 is not made.
- The cell count is more than twice the plan's estimate of 48,000, although `GANG_WIDTH` is at its
  lowest allowed value. The placed block holds about 28,700 flops, most of them storage that the
  specification calls for.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and its ASAP7 platform (`$FLOW_HOME`), OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run` on lock, design, bench, coverage and mutants with the bench's throughput and latency printed, then the flow through global placement with the floorplan and scan check, its failing case, the flow's traps on faulty inputs, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, into `build/flow`. A stage whose inputs are unchanged in content is kept, whatever the dates of its files. |
| `make cell-count`, `make report-paths` | Cells by unit after synthesis, slack by class of path after placement. |
| `make cts`, `make route`, `make final` | The clock tree with its repair, routing with repair after global routing, and the final database with its GDS. Routing and the steps after it run at 14 threads (`ROUTE_CORES`), the others at 8. Detailed routing needs about 62 GB of memory. |
| `make do-cts`, `make do-route`, `make do-final`, `make do-gds` | One stage again on the results already built, whatever their dates and inputs. `make do-route-repair-stage FLOW_VARIANT=repaired` and `make do-eco-stage FLOW_VARIANT=eco` do the same for the repair after routing and the ECO. |
| `make route-repair` | Repair of the routed database of `base` with its extracted parasitics into the `repaired` variant: threshold-voltage swaps, which move no cell and change no wire, aimed at 20 ps of setup and 10 ps of hold inside the limits (`VT_SETUP_MARGIN`, `VT_HOLD_MARGIN`, `flow/vt_repair.tcl`), then `REPAIR_ROUNDS` rounds (none by default) that add cells and route the whole design again, then its final report and GDS. It is skipped while its inputs and the database of `base` are unchanged. |
| `make clock-report`, `make remap-points` | Insertion delay and skew of both clocks at all, port and crossing registers; setup slack at the two translation points of the late remap. `CLOCK_STAGE` names the database (default `6_final`) of `FINAL_VARIANT` (default `repaired`). |
| `make route-trial`, `make drc-png` | A global route of a placed database without the tree, with its use by layer and a picture, to judge a floorplan; the router's violations of one iteration by layer and region, with a picture. |
| `make grid-drop` | The grid of `flow/pdn.tcl` built on the placed database, its static drop on both rails before routing, and the M6 and M7 tracks that it takes over each slice (`GRID_PDN=` judges the database's own grid). |
| `make check-vt-share` | SLVT share (at most 32%) and utilization of `FINAL_ODB` (the repaired final database), with its failing case `check-vt-share-fault`. |
| `make check-gates` | The scan shift simulation through every chain and the four-state simulation of the netlist, each with its failing case. |
| `make gds-png`, `make congestion-png` | Pictures of the final GDS's signal wiring and of one layer's use after global routing, into `runs/`. |
| `make eco-source`, `make eco` | The patched copy of the RTL, bench and documents for the late remap change in `build/eco/src`; the ECO on the frozen routed database (`eco/eco.tcl`) into the `eco` variant, with its final report and GDS, skipped while its inputs and the databases that it reads are unchanged. `signoff/bernina_cse_eco.toml` judges it. |
| `make views` | The hand-off views of the frozen design and the ECO into `build/views`, then `views-check` (each written SDC read back on the netlist, each corner's late and early Liberty models against flat timing within 5 ps) and its failing cases `views-check-fault` (`doc/integration.rst`). |
| `make signoff` | The flow to the final database and the repair after routing, then `signoff run signoff/bernina_cse.toml` and the gate-level checks on the repaired database, then the remap ECO on it and the same for `signoff/bernina_cse_eco.toml` (into `build/signoff/eco`). Takes hours. |

`build/` is the only output folder, and it may be kept from one checkout to the next. Each flow
target compares the inputs of every stage with those recorded beside its results (`.inputs/` in
each variant's results folder, `scripts/stage_inputs.py`), dates the results of unchanged stages
after the checkout, and leaves the flow to redo the first stage whose inputs differ and those after
it. The line `stage inputs:` of each target names that stage and the changed file.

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
