# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_closure7.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final GDS
of run `closure7` after its repair (`make gds-png FLOW_VARIANT=repaired`), which the router left
without a violation. M6 carries the horizontal wiring over the four datapath bands of staging
slices in the south, and the save-list banks and descriptor table sit in the north. Run `closure7`
built the design from an empty build folder at commit `581a6a3`, and its repair after routing, by
threshold-voltage swaps that change no wire, ran at commit `60bfd1c` (`runs/closure7.rst`). The
figures below come from the sign-off of its repaired final database (`build/signoff/full`, with
`--record`) unless a row names another run. The design is not signed off.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `94c9026` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `94c9026` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `94c9026` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 116,542 after synthesis, 136,375 in the final database, size check passes | `signoff run` and `make check-vt-share`, run `closure7` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack +22.4 ps after the swaps (-5.1 ps at 2 endpoints before them; -19.5 ps in `closure6`) | `signoff run`, run `closure7` (`repaired` and `repaired2`), extracted parasitics |
| hold at FF | no violation | +7.2 ps with the swaps of commit `bc70da9` (`repaired2`, `--only slack,electrical,lvs`); -1.7 ps at 2 scan inputs in the whole run on `repaired`, whose swaps missed every register; -5.2 ps before the swaps | `signoff run`, run `closure7` |
| coverage | at least 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff run --only coverage`, twelve bench runs |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run`, run `closure3` |
| SLVT share | at most 32% of cells | 11.2% of 136,375 cells | `make check-vt-share`, run `closure7` |
| static IR drop | at most 2% per rail | 0.89% on VDD, 0.92% on VSS | `signoff run`, run `closure7` |
| clock pin slew at TT | at most 60 ps | worst 32.7 ps, no pin over (168 over and 219.4 ps in `closure6`, before the leaf split) | `signoff run`, run `closure7` |
| port skew | registers on port paths within 5% of the period (58.8 ps) of the mean | 41.2 ps at SS, no register over | `signoff run`, run `closure7` |
| slew at SS | at most 320 ps | 59 pins over, worst 400.4 ps, 41 of them on one scan enable net of 40 loads driven by a BUFx2 hold buffer (61 in `closure6`, 288 in `closure4`) | `signoff run`, run `closure7` |
| power at the workload | reported | 187.0 mW | `signoff run`, run `closure7` |
| routing | no open or short, DRC clean | `closure7`: 20 overflowing edges at global route (M6 margin 10%), no router violation after eight iterations; routing check passes (0 opens, 0 shorts, 0 rule violations of 137,971 nets), LVS clean, DRC clean | `signoff run`, run `closure7` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed, 51.6% in the final database | `doc/floorplan.rst`, run `place_base`; `make check-vt-share`, run `closure7` |
| late remap change | at most 5% of placed instances changed | 3.30% (4,453 of 135,115) on the repaired database of `closure7`, translation points met by 136.9 ps or more, changed nets not routed; equivalent to the patched RTL by sign-off's equiv check on `closure4` | `runs/closure7.rst`, `runs/eco_fit.rst` |

Timing and power figures of paths and pins that touch the SRAM macros rest on their typical-only
views and are estimates.

## Status

The RTL is frozen at commit `94c9026`, with a die of 211.572 x 295.38 um (62,494 um2) from the 46%
starting utilization (`doc/floorplan.rst`). The design is not signed off. The last whole run
(`closure7`, `runs/closure7.rst`) built the design from an empty build folder at commit `581a6a3`
to its final database and GDS, with every leaf clock net wider than 20 um split; the repair after
routing (`make route-repair`, threshold-voltage swaps only) made the `repaired` variant, and
`signoff run` with `--record` and the project's own checks were run on its final database with
`make signoff-frozen`. Lock, size, placement, structure, design, bench, grid, crossings, equiv,
coverage, lvs, drc, gatesim, macros, parasitics, corners, power, ir, mutants, rtl, exceptions,
constrained, sdc, goals, clocks and routing pass; slack (hold alone, -1.7 ps) and electrical were
open. The run's verdict was SIGNOFF FAIL only because the pending rows of clocks and routing had
nothing left to fail under them, and those rows are removed. The swaps of that run missed every
register through a fault of the script's pin lookup; with the fault fixed (commit `bc70da9`), the
same stage on the same routed database (variant `repaired2`) meets hold at +7.2 ps and setup at
+22.4 ps by `signoff run --only slack,electrical,lvs`, so the slack row is removed too. Electrical
is the one check left open in `signoff/pending`; no whole sign-off has run on `repaired2`. Run
`closure8` (commit `f6cb60e`, `runs/closure8.rst`) builds the design again from an empty build
folder with a second slew pass after the hold repair at global route; it routed without a router
violation after nine iterations and wrote its final database, but its repair after routing and its
sign-off had not ended, and none of its sign-off figures is in this README. The
project's own checks passed on that database. Every miss stands in `signoff/pending` with its
figure and run.

Closed: the specification and review table (DR-1 to DR-24, with DR-10, DR-20 to DR-22 open); every
unit and all 21 macros at full size; the testbench and its reference model, written from the
specification, with twelve runs that pass on the RTL and both netlists, the reset entry of each
domain among their cases, 99.8% of lines and 99.0% of branches covered and 29 of 30 and 19 of 20
mutants caught; both modes' SDC; full scan with 16 chains, stitched again in clock-leaf order after
the tree and never ending on a port register; a designed clock tree with placed clock gates and split leaves, whose clock pin slew and port skew
pass at sign-off (run `closure7`); repair at global routing and by threshold-voltage swaps after
routing, which meets setup and hold (run `closure7`, variant `repaired2`); the rtl check (every register pairs, runs `closure2`, `closure3` and `closure6`); the power grid (ir passes at
sign-off, runs `closure6` and `closure7`); DRC and LVS clean (runs `closure6` and `closure7`); CI with the sign-off of the sources, the bench's figures and
the flow through global placement; the late remap change as a patch with its own bench
(`eco/remap.patch`, its function sign-off passes), the ECO script and its sign-off configuration;
the hand-off views (`make views`) of `closure3`'s final database with its sign-off SPEF, read with
every SPEF name and constraint matched, with a late and an early Liberty model for each corner that
match flat timing at the ports within 3.3 ps (`runs/views_fix.rst`), and the integration notes
(`doc/integration.rst`).

Open:

- Routing. Run `closure7` routed without a router violation after eight iterations, and its
  sign-off routing, LVS and DRC checks pass. Its global route still kept 20 overflowing edges
  (M6 13, M4 5) with the M6 margin at 10%, below the platform's default (design review row DR-10;
  `closure6`: 214), and the router peaked at 47.7 GB, over the target of about 40 GB.
- Electrical. 59 slew misses at SS in `closure7`; 41 of them are one scan enable net of 40 loads
  driven by a BUFx2 hold buffer that a hold repair added after its slew repair. The repair at
  global route now repairs slew a second time after its hold repair (commit `f6cb60e`): in run
  `closure8` (`runs/closure8.rst`) that pass took the 43 slew misses of the stage's estimate to
  none with 24 buffers, with hold unchanged at +2.6 ps and setup from +14.8 to +19.6 ps. That
  run routed without a router violation, but its repair after routing and sign-off had not ended
  when this was written, so the routed slew figure is not yet measured. The same log shows the hold repair there spending
  its iterations from about the 1,800th to its buffer cap on one scan enable endpoint whose slack
  stayed at 2.4 ps, inside its 25 ps margin; that weakness is open.
- Hold. Hold at FF is +7.2 ps only on `repaired2`, judged by a partial sign-off;
  its worst path runs between two gated leaves of the save mover with 88 ps of skew, whose capture
  leaf buffer takes 76.2 ps for three sinks.
- The late remap change. On the repaired database of `closure7` the script changes 3.30% of placed
  instances (4,453 of 135,115) and leaves both translation points 136.9 ps or more inside setup,
  but its detailed routing, run beside the sign-off at 4 threads, reached 63 GB in its first
  iteration and was stopped, so its changed nets are still not routed and no check of its
  configuration ran there (`runs/closure7.rst`). Its equivalence check passed on `closure4`'s
  database (`runs/eco_fit.rst`).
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
