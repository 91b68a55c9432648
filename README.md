# Bernina-CSE

Bernina-CSE is the gang context-switch engine of one GPU compute die. It saves the wave state of every
queue of a gang of co-scheduled compute queues to memory, and restores it, as one operation: 64
queues, 16 waves a queue, 40 compute units, one 64-byte line a cycle in each direction at once. The
block is one flat level, `bernina_cse`, in ASAP7 at 850 MHz, with 21 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/final_closure8.png)

The picture is the signal wiring on M4 (blue), M5 (red), M6 (green) and M7 (orange) of the final GDS
of run `closure8` after its repair (`make gds-png FLOW_VARIANT=repaired`), which the router left
without a violation. M6 carries the horizontal wiring over the four datapath bands of staging
slices in the south, and the save-list banks and descriptor table sit in the north.

**The design at the current commit is not signed off.** The last layout that passed sign-off is
run `closure8` (`runs/closure8.rst`), of the RTL of commit `94c9026`, with SIGNOFF PASS for
`signoff/bernina_cse.toml` at commit `77c0f6a`. That RTL lacks the four mends of design review rows
DR-26 to DR-29: the deadlock of the pending and save orders when a gang enters them again, the AXI
slave that followed `axi_rst_n` three edges late, the power-up request that kept writing the
descriptor table, and the late cancel that dropped a later gang's save lines. The RTL at the current
commit has all four, and the bench has a run for each. Run `closure13` (`runs/closure13.rst`) lays it out from an empty build folder, and it has not
reached sign-off: its global route has no overflow and meets setup and hold by the stage's
estimate, and its detailed route stopped with the working session after its first iteration. The figures below are those
of the sign-off of `closure8` unless a row names another run.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| save throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| restore throughput | at least 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| save latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| restore latency, pin to pin | at most 7 cycles | 5 | bench `test=workload`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| gang gap, save and restore | reported | 0 and 0 cycles | bench `test=workload`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| cells | about 48,000 planned; the size check allows 1.5 x 96,000 | 116,542 after synthesis, 136,399 in the final database, size check passes | `signoff run` and `make check-vt-share`, run `closure8` |
| core clock at SS with OCV, 35 ps uncertainty | 1.176 ns | worst setup slack +23.5 ps in both modes (-9.9 ps at 2 endpoints before the swaps) | `signoff run`, run `closure8` |
| hold at FF | no violation | +2.8 ps in both modes (-0.9 ps at one endpoint before the clock buffer swap, design review row DR-25) | `signoff run`, run `closure8` |
| coverage | at least 90% of lines and branches | 99.6% of lines, 98.8% of branches | `signoff run`, twelve bench runs, RTL at `0a3def8`, `make ci` at `32aad4c` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | `signoff run`, RTL at `0a3def8`, `make ci` at `32aad4c` |
| SLVT share | at most 32% of cells | 11.2% of 136,399 cells | `make check-vt-share`, run `closure8` |
| static IR drop | at most 2% per rail | 0.89% on VDD, 0.92% on VSS | `signoff run`, run `closure8` |
| clock pin slew at TT | at most 60 ps | worst 32.1 ps, no pin over | `signoff run`, run `closure8` |
| port skew | registers on port paths within 5% of the period (58.8 ps) of the mean | 40.8 ps at SS, 41.5 ps at TT, no register over | `signoff run`, run `closure8` |
| slew and capacitance at SS, TT and FF | at most 320 ps | no pin over in either mode; worst 313.6 ps at SS (59 over in `closure7`) | `signoff run`, run `closure8` |
| power at the workload | reported | 187.0 mW at TT, 156.9 mW of it in the macros | `signoff run`, run `closure8` |
| routing | no open or short, DRC clean | 0 opens of 137,995 nets, 0 shorts, 0 rule violations, LVS and DRC pass; 20 overflowing edges at global route (M6 margin 10%), no router violation after nine iterations | `signoff run`, run `closure8` |
| outline | 1.4 to 1, 46% starting utilization | die 211.572 x 295.38 um, 46.0% after synthesis, 46.3% placed, 51.6% in the final database | `doc/floorplan.rst`, run `place_base`; `make check-vt-share`, run `closure8` |
| late remap change | at most 5% of placed instances changed, same limits as the frozen design | 3.30% (4,457 of 135,139) on the repaired database of `closure8`, translation points met by 138.1 ps or more before routing; its detailed route was stopped after one iteration with 209,416 violations, so it is not signed off | `runs/closure8.rst`, `runs/eco_fit.rst` |

Timing and power figures of paths and pins that touch the SRAM macros rest on their typical-only
views and are estimates.

## Status

The RTL was frozen at commit `94c9026` and mended at commits `82352c6` (DR-26 to DR-28) and
`0a3def8` (DR-29), with a die of 211.572 x 295.38 um (62,494 um2) from the 46% starting utilization
(`doc/floorplan.rst`). Run `closure8` signed off the RTL before the mends: `make route-repair`
(threshold-voltage swaps only) made the `repaired` variant, and `make signoff-frozen` with
`--record` at commit `77c0f6a` gave SIGNOFF PASS with the project's own checks passing (scan shift
through all 16 chains, four-state runs, SLVT share, utilization, skew and insertion delay). That run
was made in a clone outside the project's folder, where the command's lock check had nothing to
compare; `signoff lock` in the project's folder at the same commit passed. Its databases are gone
with the machine that held them. `make signoff` at the current commit builds the mended design with
the flow described in `doc/floorplan.rst`, and its repair after routing adds one round of repair
with new cells and a new detailed route by default.
Run `closure13` builds the RTL of `0a3def8` with that flow (`runs/closure13.rst`).

Closed: the specification and review table (DR-1 to DR-29, with DR-10, DR-20 to DR-22 and DR-25
open); every unit and all 21 macros at full size; the testbench and its reference model, written
from the specification, with twelve runs that pass on the RTL and on the synthesis netlist of run
`closure13` from four starting states (`signoff run --only gatesim`, whose run on the final netlist
waits for the final database), the reset entry of each domain among their cases, 99.6% of lines and 98.8% of branches covered and 29 of 30 and 19 of
20 mutants caught; both modes' SDC; full scan with 16 chains, stitched again in clock-leaf order
after the tree and never ending on a port register; a designed clock tree with placed clock gates
and split leaves, whose clock pin slew and port skew pass at sign-off; repair at global routing
with a second slew pass after the hold repair, and threshold-voltage swaps after routing, which
meet setup, hold, slew and capacitance at sign-off; the rtl check (every register pairs); the
power grid (ir passes at 0.92%); routing, DRC and LVS clean; the whole sign-off of the RTL before
the mends (run `closure8`); the mends of DR-26 to DR-29 with a bench run for each, each seen to fail
on the RTL before its mend; CI with the sign-off of the sources, the bench's figures and the flow through
global placement; the late remap change as a patch with its own bench (`eco/remap.patch`, its
function sign-off passes), the ECO scripts and their sign-off configuration; the hand-off views
of the signed-off frozen design (`make views-frozen`) with its sign-off SPEF, read with every SPEF
name and constraint matched, with a late and an early Liberty model for each corner, each written
in a session of its own, that match flat timing at the ports within 3.1 ps at SS and 4.3 ps at FF
(`runs/views_closure8.rst`), and the integration notes (`doc/integration.rst`).

Open:

- The layout and sign-off of the mended RTL. Run `closure13` builds it from an empty build folder
  to a recorded global route (+32.4 ps of setup and +0.9 ps of hold by the stage's estimate, no
  overflow), and its detailed route did not finish; nothing of it is signed off. The repair round after routing has not yet run to a routed
  database that was judged good: in run `closure12` (RTL `82352c6`) the round's global route of the
  whole design assigned layers anew and left -325.0 ps of setup, and the round now routes from the
  flow's global routes instead (`runs/closure12.rst`). After the repair come sign-off at every
  corner, the remap ECO carried onto the repaired database with its own sign-off, the hand-off views
  of both, the integration notes' supply and timing figures and release 1.0.
- The late remap ECO is not signed off, and its edit has not run on a routed database of the
  mended design. On the repaired database of `closure8` the edit changed 3.30% of placed instances
  (4,457 of 135,139) and left both translation points 138.1 ps or more inside setup before routing,
  but its detailed route left 209,416 violations after its first iteration and was stopped, because
  the register block's copied gates were placed beside the banks (`runs/closure8.rst`). The edit now
  starts each copied gate at the mean of the frozen cells on its nets (`eco/eco.tcl`). The ECO is run
  with `make eco` on the repaired database and judged with `signoff/bernina_cse_eco.toml`; its
  equivalence check passed on `closure4`'s database (`runs/eco_fit.rst`).
- The hand-off views of the ECO. Those of the signed-off frozen design are built and checked
  (`make views-frozen`, models within 3.1 ps at SS and 4.3 ps at FF of flat timing,
  `runs/views_closure8.rst`), but `make views` of both designs from one run has not run.
- Release 1.0 is not made, since neither the mended design nor the ECO is signed off.
- Routing margins (design review row DR-10). The global route keeps 20 overflowing edges (M6 13,
  M4 5) with the M6 margin at 10%, below the platform's default, and the router peaked at 47.7 GB
  with 22 to 24 GB of swap in use, over the target of about 40 GB.
- The clock tree step hangs the buffers of split leaves on the leaf's input net, which below a
  clock gate then carries all the branch's buffers (DR-25): in `closure8` one such net had 295 ps
  of slew at FF at its farthest buffer, and the register behind it met hold only after the repair
  swapped that buffer to SLVT. In `closure9` the same case at slot 75 of the save mover (118.6 ps
  of slew at the split buffer) holds two scan inputs at -15.2 ps after the hold repair at global
  route.
- The hold repair at global route cannot change the scan inputs behind the split leaf buffers of
  DR-25 and runs to its cap of 0.2% of the instances on them; the delay cells at the end of the
  stage mend those inputs (`runs/closure10.rst`, `runs/closure11.rst`).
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
| `make ci` | The test command: `signoff run` on lock, design, bench, coverage and mutants, the power-up run and its failing case, the bench's throughput and latency printed, then the flow through global placement with the floorplan and scan check, its failing case, the flow's traps on faulty inputs, and `signoff run --early` on the placed database. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, into `build/flow`. A stage whose inputs are unchanged in content is kept, whatever the dates of its files. |
| `make cell-count`, `make report-paths` | Cells by unit after synthesis, slack by class of path after placement. |
| `make cts`, `make route`, `make final` | The clock tree with its repair, routing with repair after global routing, and the final database with its GDS. Routing and the steps after it run at 14 threads (`ROUTE_CORES`), the others at 8. Detailed routing peaked at 47.7 GB in run `closure8`, with swap in use on a machine of 48 GB. |
| `make do-cts`, `make do-route`, `make do-final`, `make do-gds` | One stage again on the results already built, whatever their dates and inputs. `make do-route-repair-stage FLOW_VARIANT=repaired` and `make do-eco-stage FLOW_VARIANT=eco` do the same for the repair after routing and the ECO. |
| `make route-repair` | Repair of the routed database of `base` with its extracted parasitics into the `repaired` variant: threshold-voltage swaps, which move no cell and change no wire, aimed at 20 ps of setup and 10 ps of hold inside the limits (`VT_SETUP_MARGIN`, `VT_HOLD_MARGIN`, `flow/vt_repair.tcl`), then `REPAIR_ROUNDS` rounds (one by default) that add cells, route the changed nets globally and route the whole design in detail from the global routes, then its final report and GDS. It is skipped while its inputs and the database of `base` are unchanged. |
| `make clock-report`, `make remap-points` | Insertion delay and skew of both clocks at all, port and crossing registers; setup slack at the two translation points of the late remap. `CLOCK_STAGE` names the database (default `6_final`) of `FINAL_VARIANT` (default `repaired`). |
| `make route-trial`, `make drc-png` | A global route of a placed database without the tree, with its use by layer and a picture, to judge a floorplan; the router's violations of one iteration by layer and region, with a picture. |
| `make grid-drop` | The grid of `flow/pdn.tcl` built on the placed database, its static drop on both rails before routing, and the M6 and M7 tracks that it takes over each slice (`GRID_PDN=` judges the database's own grid). |
| `make check-vt-share` | SLVT share (at most 32%) and utilization of `FINAL_ODB` (the repaired final database), with its failing case `check-vt-share-fault`. |
| `make check-gates` | The scan shift simulation through every chain and the four-state simulation of the netlist, each with its failing case. |
| `make check-powerup`, `make check-powerup-fault` | The bench's power-up run (`+test=powerup`) on a Verilator build with the probes of `tb/cse_tb_powerup.sv`, which place the power-up state inside the design, so it runs outside the sign-off bench; and the same run on the RTL with the mends of DR-27 and DR-28 undone (`tests/cases/powerup_fault.patch`), where it must fail. Both are in `make ci` and in the sign-off checks. |
| `make gds-png`, `make congestion-png` | Pictures of the final GDS's signal wiring and of one layer's use after global routing, into `runs/`. |
| `make eco-source`, `make eco` | The patched copy of the RTL, bench and documents for the late remap change in `build/eco/src`; the ECO on the frozen routed database (`eco/eco.tcl` for the edits and their global routes, then `eco/eco_route.tcl` for the detailed route, swaps and fill; `make do-eco-route FLOW_VARIANT=eco` runs the second alone) into the `eco` variant, with its final report and GDS, skipped while its inputs and the databases that it reads are unchanged. `signoff/bernina_cse_eco.toml` judges it. |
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
