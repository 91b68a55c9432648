# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_closure4.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final GDS
of run `closure4` (`make gds-png`), which the router left without a violation. M6 carries the horizontal wiring over the four datapath bands
of staging slices in the south, and the save-list banks and descriptor table sit in the north. The
figures below come from run `closure3` at commit `d32dca6` (sign-off of the final database of
`base`, `runs/closure3.rst`) unless a row names another run. Run `closure4` (`runs/closure4.rst`)
routed the same placed design without a router violation, and its sign-off had not ended when
these figures were written. The design is not signed off.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `94c9026` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 116,542 after synthesis, 127,947 placed, size check passes | `signoff run`, run `closure3` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack -50.4 ps, 146 endpoints missed (-90.4 ps in `closure2`); -59.7 ps, 176 endpoints in `closure4`; no repair after routing in either | `signoff run`, runs `closure3` and `closure4`, extracted parasitics |
| hold at FF | no violation | -8.0 ps, 21 endpoints (-38.7 ps in `closure2`); -7.1 ps, 9 endpoints in `closure4` | `signoff run`, runs `closure3` and `closure4` |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run`, run `closure3` |
| SLVT share | at most 32% of cells | 11.6% of 127,947 cells | `make check-vt-share`, run `closure3` |
| static IR drop | at most 2% per rail | 1.09% on VDD and on VSS | `signoff run`, run `closure3` |
| clock pin slew at TT | at most 60 ps | 249 of 28,634 pins over, worst 118.4 ps (274 and 138.2 ps in `closure3`) | `signoff run`, run `closure4` |
| slew at SS | at most 320 ps | 311 pins over, worst 398.7 ps; 288 over, worst 436 ps in `closure4` | `signoff run`, runs `closure3` and `closure4` |
| power at the workload | reported | 186.7 mW | `signoff run`, run `closure3` |
| routing | no open or short, DRC clean | `closure3`: no overflow at global route (M6 margin 10%), 716 router violations after four iterations, 69 shorts in LVS, 10 DRC rules failed. `closure4`: no overflow, no router violation after eight iterations, LVS clean, DRC fails on M7.W.3 alone (222 markers at the power stacks), routing check not yet ended | `signoff run`, runs `closure3` and `closure4` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed | `doc/floorplan.rst`, run `place_base` |
| late remap change | at most 5% of placed instances changed | 3.53% (4,484 of 126,927) on the final database of `closure4`, equivalent to the patched RTL by sign-off's equiv check, translation points met by 165.8 ps or more; changed nets not routed | `runs/eco_fit.rst` |

Timing and power figures of paths and pins that touch the SRAM macros rest on their typical-only
views and are estimates.

## Status

The RTL is frozen at commit `94c9026`, with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. The last whole run
(`closure3`, `runs/closure3.rst`) built the design from an empty build folder at commit `d32dca6`
to its final database and GDS. Its repair on the routed database stopped with DRT-1231 in the
router, so `signoff run` and the project's own checks judged the final database of `base`, with
`--record`, which wrote `runs/signoff.csv`. The verdict is SIGNOFF OPEN, with routing, drc, lvs,
slack, clocks and electrical open. The project's own checks passed on that database. Every miss
stands in `signoff/pending` with its figure and run. Run `closure4` took the placed database of
`closure3` through the clock tree, routing and the final steps at the commit of its branch
(`3950df6`), and its sign-off on the final database of `base` was still running when this was
written (`runs/closure4.rst`).

Closed: the specification and review table (DR-1 to DR-24, with DR-10, DR-20 to DR-22 open); every
unit and all 21 macros at full size; the testbench and its reference model, written from the
specification, with twelve runs that pass on the RTL and both netlists, the reset entry of each
domain among their cases, 99.8% of lines and 99.0% of branches covered and 29 of 30 and 19 of 20
mutants caught; both modes' SDC; full scan with 16 chains, stitched again in clock-leaf order after
the tree and never ending on a port register; a designed clock tree with placed clock gates; repair
at global routing; the rtl check (every register pairs, runs `closure2` and `closure3`); the power grid (1.09% on
each rail at sign-off, runs `closure2` and `closure3`); CI with the sign-off of the sources, the bench's figures and
the flow through global placement; the late remap change as a patch with its own bench
(`eco/remap.patch`, its function sign-off passes), the ECO script and its sign-off configuration;
the hand-off views (`make views`) of `closure3`'s final database with its sign-off SPEF, read with
every SPEF name and constraint matched, with a late and an early Liberty model for each corner that
match flat timing at the ports within 3.3 ps (`runs/views_fix.rst`), and the integration notes
(`doc/integration.rst`).

Open:

- Routing. Run `closure3` left 795 router violations after four iterations (716 by sign-off, 69
  LVS shorts, 10 failed DRC rules), most of them beside columns of clock buffers that the tree
  builder had stacked for the save mover's 128 entry trees. Run `closure4` moves each such buffer
  beside its most central load and lets the router run to its limit, and it routed without overflow
  and without a router violation. Its sign-off LVS is clean and its DRC fails on M7.W.3 alone (below); its routing check had not ended. The global
  route still needs the M6 margin at 10%: at the platform's 25% it kept 612 overflowing cells.
  The wider macro straps that remove the M7.W.3 markers (below) have been routed globally only
  (`closure5`, 214 overflowing edges beside save-list bank 3, placement at another thread count).
- Timing. Setup -59.7 ps at SS (176 endpoints), hold -7.1 ps at FF (9 endpoints) and 288 slew misses
  at SS in `closure4` without the repair after routing. That repair stopped again with DRT-1231 in
  the router on flops whose neighbours had not changed, so it now removes every signal wire after the
  repair and routes the whole design again; that version has not yet run.
- Clocks. 249 clock pins over 60 ps at TT in `closure4` (worst 118.4 ps, on the save mover's entry
  trees; 274 and 138.2 ps in `closure3`), and one port register (`core_reset_pipe[0]`) 4.4 ps over
  the port skew bound.
- DRC. The 222 M7.W.3 markers of `closure3` and `closure4` are the 0.192 um M7 pads of the stacks on the 0.216 um
  macro straps. The straps are now 0.312 um (1.42% of drop in the flow's analysis), which no
  sign-off has judged yet.
- The late remap change. The script changes 3.53% of placed instances on `closure4`'s final
  database and passes sign-off's equivalence check there, but its changed nets are not yet routed,
  and no other check of its configuration has run (`runs/eco_fit.rst`).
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
| `make route-repair` | Repair of the routed database of `base` with its extracted parasitics, then the whole design routed again, globally and in detail, in one round (`CSE_REPAIR_ROUNDS`), into the `repaired` variant, then its final report and GDS. It is skipped while its inputs and the database of `base` are unchanged. |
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
