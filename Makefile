FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing is half of the flow's time and scales with threads. Each count is fixed, since
# results repeat exactly only at the same count.
ROUTE_CORES ?= 14
FLOW_VARIANT ?= base
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK_HOME := $(ROOT)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/bernina_cse/$(FLOW_VARIANT)
# the variant whose final database sign-off and the project's own checks judge
FINAL_VARIANT ?= repaired
FINAL_RESULTS = $(WORK_HOME)/results/asap7/bernina_cse/$(FINAL_VARIANT)
CHECKS := $(WORK_HOME)/checks/$(FLOW_VARIANT)
include $(ROOT)/flow/checks.mk

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so it is given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' TMPDIR=/tmp
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): *//p')

# A stage is kept while the content of its inputs is unchanged. The build folder outlives the
# checkout, so every source is newer than every result, and each flow target therefore dates the
# results of unchanged stages after the sources before the flow's make judges them.
STAGE_INPUTS = python3 $(ROOT)/scripts/stage_inputs.py --work $(WORK_HOME) --variant $(FLOW_VARIANT) \
  --setting DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts route final clean-flow
synth floorplan place cts:
	$(STAGE_INPUTS) restamp
	$(ORFS) $@
	$(STAGE_INPUTS) record --stage $@

route final:
	$(MAKE) cts
	$(STAGE_INPUTS) restamp
	$(ORFS) $@ NUM_CORES=$(ROUTE_CORES)
	$(STAGE_INPUTS) record --stage $@

# global placement with scan stitched, ahead of repair and legalization, and global routing with
# its repair
.PHONY: place-global route-global
place-global:
	$(STAGE_INPUTS) restamp
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(STAGE_INPUTS) record --stage place --until results/3_3_place_gp.odb

route-global:
	$(STAGE_INPUTS) restamp
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(STAGE_INPUTS) record --stage grt

clean-flow:
	$(ORFS) clean_all

# cells by unit after synthesis
.PHONY: cell-count
cell-count:
	CSE_ODB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/count_cells.tcl

# setup slack by class of path at a stage of the flow, and the clock tree once built
PATHS_STAGE ?= 3_place
.PHONY: report-paths
report-paths:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_paths.tcl CSE_PATHS_STAGE=$(PATHS_STAGE)

# cell area and clock buffers by 5 um square, and clock pin slew, after the clock tree
SPREAD_STAGE ?= 4_cts
.PHONY: report-clock-spread
report-clock-spread:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/report_clock_spread.tcl CSE_SPREAD_STAGE=$(SPREAD_STAGE) \
	  RUN_LOG_NAME_STEM=clock_spread_$(SPREAD_STAGE)

PLACED_ODB ?= $(RESULTS)/3_place.odb
PLACED_STAGE ?= detailed

# cell area by unit and region, and a picture of the placed design
LAYOUT_PNG ?= $(ROOT)/runs/place_$(FLOW_VARIANT).png
.PHONY: report-regions layout-png
report-regions:
	CSE_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit $(ROOT)/scripts/report_regions.tcl

layout-png:
	openroad -python -no_init -no_splash $(ROOT)/scripts/layout_png.py $(PLACED_ODB) $(LAYOUT_PNG)

# Static drop of the grid that GRID_PDN builds on a placed database, before routing, with the
# tracks that it takes over each staging slice. GRID_PDN empty judges the database's own grid.
GRID_ODB ?= $(RESULTS)/3_place.odb
GRID_PDN ?= $(ROOT)/flow/pdn.tcl
.PHONY: grid-drop
grid-drop:
	CSE_ODB=$(GRID_ODB) CSE_SDC=$(GRID_ODB:.odb=.sdc) CSE_PDN=$(GRID_PDN) FLOW_HOME=$(FLOW_HOME) \
	  CSE_LIMITS=$(ROOT)/signoff/bernina_cse.limits.toml \
	  CSE_REPORTS=$(WORK_HOME)/reports/asap7/bernina_cse/$(FLOW_VARIANT)/grid \
	  openroad -no_init -no_splash -threads 4 -exit $(ROOT)/scripts/grid_drop.tcl

# signal wiring of the final GDS on M4 to M7
GDS_PNG ?= $(ROOT)/runs/final_$(FLOW_VARIANT).png
.PHONY: gds-png
gds-png:
	$$PYTHON_EXE $(ROOT)/scripts/gds_png.py $(RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(GDS_PNG)

# use of each routing layer after global routing, and a picture of one of them
CONGESTION_LAYER ?= M6
CONGESTION_PNG ?= $(ROOT)/runs/route_$(FLOW_VARIANT)_$(CONGESTION_LAYER).png
.PHONY: congestion-png
congestion-png:
	openroad -python -no_init -no_splash $(ROOT)/scripts/congestion_png.py $(RESULTS)/5_1_grt.odb \
	  $(CONGESTION_PNG) $(CONGESTION_LAYER)

# global route of the placed design without the clock tree, and its use by layer, to judge a floorplan
TRIAL_STAGE ?= 3_place
.PHONY: route-trial
route-trial:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/route_trial.tcl CSE_TRIAL_STAGE=$(TRIAL_STAGE) \
	  RUN_LOG_NAME_STEM=5_0_route_trial
	openroad -python -no_init -no_splash $(ROOT)/scripts/congestion_png.py $(RESULTS)/5_0_trial.odb \
	  $(ROOT)/runs/trial_$(FLOW_VARIANT)_$(CONGESTION_LAYER).png $(CONGESTION_LAYER)

# detailed routing violations of one iteration by layer and region, and their picture
DRC_ITERATION ?= 0
DRC_REPORT ?= $(WORK_HOME)/reports/asap7/bernina_cse/$(FLOW_VARIANT)/5_route_drc.rpt-$(DRC_ITERATION)
.PHONY: drc-png
drc-png:
	openroad -python -no_init -no_splash $(ROOT)/scripts/drc_png.py $(RESULTS)/5_1_grt.odb $(DRC_REPORT) \
	  $(ROOT)/runs/route_$(FLOW_VARIANT)_drc$(DRC_ITERATION).png

# floorplan and scan targets on the placed design, and the same check on a faulty copy
FLOORPLAN_CHECK = CSE_ODB=$(PLACED_ODB) CSE_STAGE=$(PLACED_STAGE) \
  CSE_MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  CSE_HALO_X=$(call flow_setting,MACRO_ROWS_HALO_X) CSE_HALO_Y=$(call flow_setting,MACRO_ROWS_HALO_Y) \
  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fault
check-floorplan:
	$(FLOORPLAN_CHECK)

check-floorplan-fault:
	mkdir -p $(CHECKS)
	! CSE_MUTATE=$(ROOT)/tests/cases/floorplan_faults.tcl $(FLOORPLAN_CHECK) > $(CHECKS)/floorplan_faults.log 2>&1
	grep "^FAIL macro_orientation" $(CHECKS)/floorplan_faults.log
	grep "^FAIL pins" $(CHECKS)/floorplan_faults.log
	grep "^FAIL scan_chains" $(CHECKS)/floorplan_faults.log
	grep "^FAIL scan_chain_ends" $(CHECKS)/floorplan_faults.log
	grep "^FAIL context_regions" $(CHECKS)/floorplan_faults.log

# the flow's own traps, each on a faulty input that must stop it
.PHONY: check-flow-traps
check-flow-traps:
	mkdir -p $(CHECKS)
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/constraint_trap.tcl \
	  CSE_SDC=$(ROOT)/tests/cases/unmatched_port.sdc > $(CHECKS)/unmatched_port.log 2>&1
	grep "FLW-0930.*STA-" $(CHECKS)/unmatched_port.log
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/constraint_trap.tcl \
	  CSE_SDC=$(ROOT)/tests/cases/unconstrained_output.sdc > $(CHECKS)/unconstrained_output.log 2>&1
	grep "FLW-0932" $(CHECKS)/unconstrained_output.log
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/macro_overlap.tcl > $(CHECKS)/macro_overlap.log 2>&1
	grep "FLW-0914" $(CHECKS)/macro_overlap.log
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/supply_gap.tcl > $(CHECKS)/supply_gap.log 2>&1
	grep "PSM-0069" $(CHECKS)/supply_gap.log
	! $(ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/missing_guides.tcl > $(CHECKS)/missing_guides.log 2>&1
	grep "FLW-0995" $(CHECKS)/missing_guides.log

# The power-up case of the bench needs flops placed inside the design, which the sign-off bench may
# not do, so it runs here on a bench built with the probes of tb/cse_tb_powerup.sv. The fault check
# runs it on a copy of the RTL in which the slave resets only from its own reset flop and the register
# block samples the last pipe stage without a reset of its own and keeps a table request raised at an
# AXI reset, where it must fail. Any one of these mends alone keeps the case from failing.
POWERUP_WORK = $(ROOT)/build/checks/powerup
DESIGN_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ROOT)/design.json"))["files"])')
BENCH_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ROOT)/design.json"))["bench"]["files"])')

# bench of the RTL in folder $(1), built in folder $(2)
powerup_bench = verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --prefix Vbench --top-module bernina_cse_tb -o bench --Mdir $(2) -I$(ROOT)/tb \
  $(ROOT)/scripts/icg_model.sv $(1)/macros/*.sv $(patsubst rtl/%,$(1)/%,$(DESIGN_FILES)) \
  $(addprefix $(ROOT)/,$(BENCH_FILES)) $(ROOT)/tb/cse_tb_powerup.sv > $(2).build.log 2>&1 && \
  $(MAKE) -s -C $(2) -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(2).build.log 2>&1

.PHONY: check-powerup check-powerup-fault
check-powerup:
	rm -rf $(POWERUP_WORK)/pass
	mkdir -p $(POWERUP_WORK)
	$(call powerup_bench,$(ROOT)/rtl,$(POWERUP_WORK)/pass)
	cd $(ROOT) && $(POWERUP_WORK)/pass/bench +test=powerup > $(POWERUP_WORK)/pass.log 2>&1
	grep -x "BENCH PASS" $(POWERUP_WORK)/pass.log
	! grep -e "BENCH FAIL" -e "%Error" -e "%Warning" $(POWERUP_WORK)/pass.log

check-powerup-fault:
	rm -rf $(POWERUP_WORK)/fault $(POWERUP_WORK)/rtl
	mkdir -p $(POWERUP_WORK)
	cp -r $(ROOT)/rtl $(POWERUP_WORK)/
	patch -d $(POWERUP_WORK) -p1 -F 0 -s --no-backup-if-mismatch < $(ROOT)/tests/cases/powerup_fault.patch
	$(call powerup_bench,$(POWERUP_WORK)/rtl,$(POWERUP_WORK)/fault)
	cd $(ROOT) && $(POWERUP_WORK)/fault/bench +test=powerup > $(POWERUP_WORK)/fault.log 2>&1
	grep "^BENCH FAIL cycle .*: descriptor word 4 of queue 0 reads 3" $(POWERUP_WORK)/fault.log
	grep "^BENCH FAIL cycle .*: queue 5 reads enabled" $(POWERUP_WORK)/fault.log
	grep "^BENCH FAIL (" $(POWERUP_WORK)/fault.log

# constraints and taps before routing
.PHONY: signoff-early
signoff-early:
	signoff run signoff/bernina_cse.toml --early $(PLACED_ODB) --out build/signoff_early

# continuous integration: sources, then the flow through global placement and its checks
.PHONY: ci ci-flow
# The goals include the outline, which only the whole run measures, so CI prints the bench's figures.
ci:
	signoff run signoff/bernina_cse.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci
	$(MAKE) check-powerup check-powerup-fault
	python3 scripts/bench_figures.py build/signoff/ci/report.json
	$(MAKE) ci-flow

CI_PLACED = PLACED_ODB=$(RESULTS)/3_3_place_gp.odb PLACED_STAGE=global
ci-flow:
	$(MAKE) place-global
	$(MAKE) check-floorplan $(CI_PLACED)
	$(MAKE) check-floorplan-fault $(CI_PLACED)
	$(MAKE) check-flow-traps
	$(MAKE) check-vt-share-fault FINAL_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) signoff-early $(CI_PLACED)

# Sign-off from a clean build, both designs: the frozen flow to its final database and the repair
# after routing, then the late remap ECO on that repaired database. The command and the gate-level
# checks run on each (make -k), so a failed check of the frozen design still lets the ECO be built
# and judged, and the target fails if any check failed.
.PHONY: signoff signoff-frozen signoff-eco signoff-checks signoff-command
signoff:
	$(MAKE) final
	$(MAKE) route-repair
	$(MAKE) -k signoff-frozen signoff-eco

signoff-frozen:
	$(MAKE) -k signoff-checks SCAN_ODB=$(FINAL_ODB)

signoff-eco:
	$(MAKE) eco
	$(MAKE) -k signoff-checks FLOW_VARIANT=eco FINAL_VARIANT=eco SCAN_ODB=$(WORK_HOME)/results/asap7/bernina_cse/eco/6_final.odb \
	  SIGNOFF_CONFIG=signoff/bernina_cse_eco.toml SIGNOFF_DEFINES='-D frozen=$(FINAL_VARIANT)' \
	  SIGNOFF_OUT=build/signoff/eco

signoff-checks: signoff-command check-gates check-four-state-final check-vt-share check-vt-share-fault \
  clock-report check-powerup check-powerup-fault

# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/bernina_cse.toml
SIGNOFF_DEFINES ?= -D variant=$(FINAL_VARIANT)
SIGNOFF_OUT ?= build/signoff/full
signoff-command:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# clock insertion delay and skew at the port and crossing registers, on a stage of FINAL_VARIANT
CLOCK_STAGE ?= 6_final
.PHONY: clock-report
clock-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CSE_CLOCK_STAGE=$(CLOCK_STAGE) \
	  RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) FLOW_VARIANT=$(FINAL_VARIANT)

# one stage of the flow on the results already built, whatever their dates (do-cts, do-route, do-final)
do-route do-5_2_route do-final do-gds:
	$(ORFS) $@ NUM_CORES=$(ROUTE_CORES)

do-%:
	$(ORFS) do-$*

# Repair of the routed database of base with its extracted parasitics, into the repaired variant,
# then its final report and GDS: threshold-voltage swaps that change no wire, aimed at
# VT_SETUP_MARGIN and VT_HOLD_MARGIN ps inside the limits, then REPAIR_ROUNDS rounds that add cells
# and route the whole design again (each takes as long as detailed routing). One round is the
# default: in run closure12 the routed database of base had 44 slew misses on one scan enable net
# and hold misses at the save mover's scan inputs, which swaps cannot mend. It does not rebuild
# base, and it is skipped while its record matches its inputs and the database that it starts from.
REPAIR_START = $(WORK_HOME)/results/asap7/bernina_cse/base
REPAIR_ROUNDS ?= 1
VT_SETUP_MARGIN ?= 20
VT_HOLD_MARGIN ?= 10
REPAIR_INPUTS = $(STAGE_INPUTS) --kind route-repair --setting REPAIR_ROUNDS=$(REPAIR_ROUNDS) \
  --setting VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) --setting VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
  --start $(REPAIR_START)/6_final.odb \
  --start $(REPAIR_START)/6_final.sdc --start $(REPAIR_START)/6_final.spef
.PHONY: route-repair route-repair-stage do-route-repair-stage
route-repair:
	$(MAKE) route-repair-stage FLOW_VARIANT=$(FINAL_VARIANT)

route-repair-stage:
	$(REPAIR_INPUTS) current --stage route-repair; status=$$?; \
	  if [ $$status -eq 1 ]; then $(MAKE) do-route-repair-stage; else exit $$status; fi

do-route-repair-stage:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_repair.tcl CSE_REPAIR_START=$(REPAIR_START) \
	  CSE_REPAIR_ROUNDS=$(REPAIR_ROUNDS) CSE_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) CSE_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	  RUN_LOG_NAME_STEM=6_0_route_repair NUM_CORES=$(ROUTE_CORES)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds NUM_CORES=$(ROUTE_CORES)
	$(REPAIR_INPUTS) record --stage route-repair

# setup slack at the translation points of the late remap change (design review row DR-5), on a
# stage of FINAL_VARIANT
.PHONY: remap-points
remap-points:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/remap_points.tcl CSE_PATHS_STAGE=$(CLOCK_STAGE) \
	  RUN_LOG_NAME_STEM=remap_points_$(CLOCK_STAGE) FLOW_VARIANT=$(FINAL_VARIANT)

# The late remap change, as an ECO on the frozen routed database. The patched RTL is synthesized in
# the eco variant, eco/eco.tcl brings its new and changed logic into the frozen database, and the
# variant then gets its final report and GDS. The frozen design's results are only read.
ECO_SOURCE ?= $(ROOT)/$(ECO_SRC)
ECO_START ?= $(FINAL_RESULTS)/6_final.odb
ECO_FROZEN_SYNTH ?= $(WORK_HOME)/results/asap7/bernina_cse/base/1_synth.odb
ECO_RTL = $(ECO_SOURCE)/rtl/cse_pkg.sv $(filter-out %/cse_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/macros/*.sv))
.PHONY: eco eco-synth eco-synth-stage eco-stage do-eco-stage
eco:
	$(MAKE) eco-source
	$(MAKE) eco-synth
	$(MAKE) eco-stage FLOW_VARIANT=eco

eco-synth:
	$(MAKE) eco-synth-stage FLOW_VARIANT=eco

ECO_INPUTS = $(STAGE_INPUTS) --kind eco --rtl $(ECO_SOURCE)/rtl
eco-synth-stage:
	$(ECO_INPUTS) restamp
	$(ORFS) synth CSE_RTL='$(ECO_RTL)'
	$(ECO_INPUTS) record --stage synth

# modules whose RTL the patch changes, one module to a file
ECO_MODULES = $(shell cd $(ECO_SOURCE) && for file in rtl/*.sv rtl/macros/*.sv; do \
  cmp -s $$file $(ROOT)/$$file || basename $$file .sv; done)

ECO_STAGE_INPUTS = $(ECO_INPUTS) --start $(ECO_START) --start $(basename $(ECO_START)).sdc \
  --start $(ECO_FROZEN_SYNTH) --start $(RESULTS)/1_synth.odb
eco-stage:
	$(ECO_STAGE_INPUTS) current --stage eco; status=$$?; \
	  if [ $$status -eq 1 ]; then $(MAKE) do-eco-stage; else exit $$status; fi

# The edits and their global routes (eco/eco.tcl, into 6_0_eco_grt.odb), then the detailed route in
# a session of its own (eco/eco_route.tcl), which do-eco-route also runs alone on that database.
.PHONY: do-eco-edit do-eco-route
do-eco-stage:
	$(MAKE) do-eco-edit
	$(MAKE) do-eco-route
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds NUM_CORES=$(ROUTE_CORES)
	$(ECO_STAGE_INPUTS) record --stage eco

do-eco-edit:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl CSE_ECO_START=$(ECO_START) CSE_ECO_FROZEN_SYNTH=$(ECO_FROZEN_SYNTH) \
	  CSE_ECO_MODULES='$(ECO_MODULES)' RUN_LOG_NAME_STEM=6_0_eco NUM_CORES=$(ROUTE_CORES)

do-eco-route:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco_route.tcl CSE_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) CSE_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	  RUN_LOG_NAME_STEM=6_0_eco_route NUM_CORES=$(ROUTE_CORES)

# Hand-off views of the frozen design and of the ECO, each into build/views/NAME. The SPEF is the
# sign-off run's own extraction of the same database, and the Liberty models and the SDC are timed
# with it. VIEWS_PARASITICS=openroad extracts the routed database with OpenROAD in its place, and
# VIEWS_PARASITICS=estimated writes placement estimates for a database that is not routed.
VIEWS_CORES ?= 4
VIEWS_FROZEN_VARIANT ?= $(FINAL_VARIANT)
VIEWS_ECO_VARIANT ?= eco
VIEWS_FROZEN_SIGNOFF ?= $(ROOT)/build/signoff/full
VIEWS_ECO_SIGNOFF ?= $(ROOT)/build/signoff/eco
VIEWS_PARASITICS ?= extracted
ifeq ($(filter extracted openroad estimated,$(VIEWS_PARASITICS)),)
$(error VIEWS_PARASITICS is extracted, openroad or estimated, not $(VIEWS_PARASITICS))
endif

# one design, as views-frozen and views-eco set it
VIEWS_NAME ?= frozen
VIEWS_VARIANT ?= $(VIEWS_FROZEN_VARIANT)
VIEWS_SIGNOFF ?= $(VIEWS_FROZEN_SIGNOFF)
VIEWS_ODB ?= $(WORK_HOME)/results/asap7/bernina_cse/$(VIEWS_VARIANT)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR ?= $(ROOT)/build/views/$(VIEWS_NAME)

views_input = test -f $(1) || { echo "views: no $(2) at $(1)" >&2; exit 1; }
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_CORES) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_CORES) -exit
# a session of sta with its log, whose end is shown when it fails
views_sta = $(VIEWS_STA) $(ROOT)/scripts/$(1).tcl > $(2) 2>&1 || { tail -n 20 $(2) >&2; exit 1; }
VIEWS_LIBS_SS = $(call flow_setting,SLOW_LIB_FILES)
VIEWS_LIBS_FF = $(call flow_setting,FAST_LIB_FILES)

.PHONY: views views-frozen views-eco views-design views-gds views-layout views-spef views-liberty views-sdc
views:
	$(MAKE) views-frozen
	$(MAKE) views-eco

views-frozen:
	$(MAKE) views-design VIEWS_NAME=frozen VIEWS_VARIANT=$(VIEWS_FROZEN_VARIANT) VIEWS_SIGNOFF=$(VIEWS_FROZEN_SIGNOFF)

views-eco:
	$(MAKE) views-design VIEWS_NAME=eco VIEWS_VARIANT=$(VIEWS_ECO_VARIANT) VIEWS_SIGNOFF=$(VIEWS_ECO_SIGNOFF)

views-design: views-gds views-layout views-spef views-liberty views-sdc
	$(MAKE) -k views-check views-check-fault

views-gds:
	$(call views_input,$(VIEWS_ODB),database)
	$(call views_input,$(VIEWS_GDS),GDS)
	test $(VIEWS_GDS) -nt $(VIEWS_ODB) || { echo "views: $(VIEWS_GDS) is older than its database" >&2; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/bernina_cse.gds

# abstract LEF and the netlists with and without supply pins
views-layout:
	$(call views_input,$(VIEWS_ODB),database)
	mkdir -p $(VIEWS_DIR)/logs
	CSE_ODB=$(VIEWS_ODB) CSE_VIEWS=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/layout.log $(ROOT)/scripts/views.tcl

# SPEF of the sign-off run whose report lists this database, or written by OpenROAD
views-spef:
	$(call views_input,$(VIEWS_ODB),database)
	mkdir -p $(VIEWS_DIR)/logs
ifeq ($(VIEWS_PARASITICS),extracted)
	$(call views_input,$(VIEWS_SIGNOFF)/report.json,sign-off report)
	grep -q $$(sha256sum $(VIEWS_ODB) | cut -c1-64) $(VIEWS_SIGNOFF)/report.json || \
	  { echo "views: the sign-off run in $(VIEWS_SIGNOFF) did not read $(VIEWS_ODB)" >&2; exit 1; }
	for corner in SS FF; do \
	  $(call views_input,$(VIEWS_SIGNOFF)/parasitics/$$corner.spef,$$corner SPEF); \
	  cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/bernina_cse_$$corner.spef || exit 1; \
	done
else
	CSE_ODB=$(VIEWS_ODB) CSE_VIEWS=$(VIEWS_DIR) CSE_PARASITICS=$(VIEWS_PARASITICS) CSE_LIBS='$(VIEWS_LIBS_SS)' \
	  CSE_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CSE_RCX_RULES=$(call flow_setting,RCX_RULES) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/spef.log $(ROOT)/scripts/views_spef.tcl
endif

# Late and early models of functional mode at SS and at FF, a session for each corner. The timing
# sessions read the hand-off netlist and SPEF, as the die will, with the model constraints, whose
# ports have no driver or load.
views-liberty: views-layout views-spef
	CSE_VIEWS=$(VIEWS_DIR) CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v CSE_SDC=$(ROOT)/constraints/model.sdc \
	  CSE_CORNER=SS CSE_LIBS='$(VIEWS_LIBS_SS)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_SS.spef \
	  $(call views_sta,views_timing,$(VIEWS_DIR)/logs/liberty_SS.log)
	CSE_VIEWS=$(VIEWS_DIR) CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v CSE_SDC=$(ROOT)/constraints/model.sdc \
	  CSE_CORNER=FF CSE_LIBS='$(VIEWS_LIBS_FF)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_FF.spef \
	  $(call views_sta,views_timing,$(VIEWS_DIR)/logs/liberty_FF.log)

# each mode's constraints as read on the netlist, reference pins resolved
views-sdc: views-layout views-spef
	CSE_VIEWS=$(VIEWS_DIR) CSE_SDC=$(ROOT)/constraints/func.sdc CSE_MODE=func \
	  CSE_LIBS_SS='$(VIEWS_LIBS_SS)' CSE_LIBS_FF='$(VIEWS_LIBS_FF)' \
	  $(call views_sta,views_sdc,$(VIEWS_DIR)/logs/sdc_func.log)
	CSE_VIEWS=$(VIEWS_DIR) CSE_SDC=$(ROOT)/constraints/shift.sdc CSE_MODE=shift \
	  CSE_LIBS_SS='$(VIEWS_LIBS_SS)' CSE_LIBS_FF='$(VIEWS_LIBS_FF)' \
	  $(call views_sta,views_sdc,$(VIEWS_DIR)/logs/sdc_shift.log)

# The written constraints of each mode read back on the netlist, each corner's late and early
# models against flat timing of the netlist and SPEF at that corner, and the same checks on faulty
# inputs: the slow models against fast timing, the late model standing in for the early one, SPEF
# files with a divider that splits the netlist's names, a renamed clock buffer and a dropped clock
# net, and constraints that name a missing port.
VIEWS_CHECK = $(VIEWS_DIR)/check
MODEL_CHECK = CSE_WORK=$(VIEWS_CHECK) CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v

.PHONY: views-check views-check-fault
views-check:
	$(call views_input,$(VIEWS_DIR)/bernina_cse.v,netlist)
	for mode in func shift; do \
	  $(call views_input,$(VIEWS_DIR)/bernina_cse_$$mode.sdc,$$mode constraints); \
	done
	for corner in SS FF; do \
	  $(call views_input,$(VIEWS_DIR)/bernina_cse_$$corner.lib,$$corner late model); \
	  $(call views_input,$(VIEWS_DIR)/bernina_cse_$${corner}_early.lib,$$corner early model); \
	  $(call views_input,$(VIEWS_DIR)/bernina_cse_$$corner.spef,$$corner SPEF); \
	done
	mkdir -p $(VIEWS_CHECK)
	$(MODEL_CHECK) CSE_SIDE=flat CSE_CORNER=SS CSE_LIBS='$(VIEWS_LIBS_SS)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_SS.spef \
	  $(call views_sta,check_model,$(VIEWS_CHECK)/flat_SS.log)
	$(MODEL_CHECK) CSE_SIDE=flat CSE_CORNER=FF CSE_LIBS='$(VIEWS_LIBS_FF)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_FF.spef \
	  $(call views_sta,check_model,$(VIEWS_CHECK)/flat_FF.log)
	for mode in func shift; do \
	  CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v CSE_LIBS='$(VIEWS_LIBS_SS)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_SS.spef \
	    CSE_SDC=$(VIEWS_DIR)/bernina_cse_$$mode.sdc CSE_MODE=$$mode \
	    $(call views_sta,check_sdc,$(VIEWS_CHECK)/sdc_$$mode.log); \
	done
	status=0; \
	for corner in SS FF; do \
	  $(MODEL_CHECK) CSE_SIDE=model CSE_MODEL=$(VIEWS_DIR)/bernina_cse_$$corner.lib \
	    CSE_MODEL_EARLY=$(VIEWS_DIR)/bernina_cse_$${corner}_early.lib CSE_REFERENCE=$(VIEWS_CHECK)/flat_$$corner.tsv \
	    $(VIEWS_STA) $(ROOT)/scripts/check_model.tcl > $(VIEWS_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  grep -H "^FAIL\|model:" $(VIEWS_CHECK)/model_$$corner.log; \
	done; \
	exit $$status

VIEWS_FAULTS = $(VIEWS_CHECK)/faults
views-check-fault:
	$(call views_input,$(VIEWS_CHECK)/flat_SS.tsv,flat timing at SS from views-check)
	$(call views_input,$(VIEWS_CHECK)/flat_FF.tsv,flat timing at FF from views-check)
	mkdir -p $(VIEWS_FAULTS)
	! $(MODEL_CHECK) CSE_SIDE=model CSE_MODEL=$(VIEWS_DIR)/bernina_cse_SS.lib \
	  CSE_MODEL_EARLY=$(VIEWS_DIR)/bernina_cse_SS_early.lib CSE_REFERENCE=$(VIEWS_CHECK)/flat_FF.tsv \
	  $(VIEWS_STA) $(ROOT)/scripts/check_model.tcl > $(VIEWS_FAULTS)/corner.log 2>&1
	grep "^FAIL model:" $(VIEWS_FAULTS)/corner.log
	! $(MODEL_CHECK) CSE_SIDE=model CSE_MODEL=$(VIEWS_DIR)/bernina_cse_SS.lib \
	  CSE_MODEL_EARLY=$(VIEWS_DIR)/bernina_cse_SS.lib CSE_REFERENCE=$(VIEWS_CHECK)/flat_SS.tsv \
	  $(VIEWS_STA) $(ROOT)/scripts/check_model.tcl > $(VIEWS_FAULTS)/late_only.log 2>&1
	grep "^FAIL hold" $(VIEWS_FAULTS)/late_only.log
	python3 $(ROOT)/tests/cases/spef_faults.py $(VIEWS_DIR)/bernina_cse_SS.spef $(VIEWS_FAULTS)/SS
	for fault in divider renamed dropped; do \
	  ! CSE_WORK=$(VIEWS_FAULTS) CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v CSE_SIDE=flat CSE_CORNER=SS \
	    CSE_LIBS='$(VIEWS_LIBS_SS)' CSE_SPEF=$(VIEWS_FAULTS)/SS_$$fault.spef \
	    $(VIEWS_STA) $(ROOT)/scripts/check_model.tcl > $(VIEWS_FAULTS)/$$fault.log 2>&1 || exit 1; \
	done
	rm -f $(VIEWS_FAULTS)/SS_*.spef
	grep "divider '/'" $(VIEWS_FAULTS)/divider.log
	grep "_missing.* not found" $(VIEWS_FAULTS)/renamed.log
	grep "parasitics .*: [0-9]* warnings" $(VIEWS_FAULTS)/renamed.log
	grep "loaded nets without parasitics" $(VIEWS_FAULTS)/dropped.log
	! CSE_VIEWS=$(VIEWS_FAULTS) CSE_NETLIST=$(VIEWS_DIR)/bernina_cse.v CSE_SDC=$(ROOT)/tests/cases/unmatched_port.sdc \
	  CSE_CORNER=SS CSE_LIBS='$(VIEWS_LIBS_SS)' CSE_SPEF=$(VIEWS_DIR)/bernina_cse_SS.spef \
	  $(VIEWS_STA) $(ROOT)/scripts/views_timing.tcl > $(VIEWS_FAULTS)/constraints.log 2>&1
	grep "constraints .*unmatched_port.sdc: [0-9]* warnings" $(VIEWS_FAULTS)/constraints.log

# Sources of the late remap change: a fresh copy of rtl/, tb/, doc/ and design.json with
# eco/remap.patch applied. A hunk whose context does not match exactly stops the target.
ECO_SRC = build/eco/src
.PHONY: eco-source
eco-source:
	rm -rf $(ROOT)/$(ECO_SRC)
	mkdir -p $(ROOT)/$(ECO_SRC)
	cd $(ROOT) && cp -r rtl tb doc design.json $(ECO_SRC)/
	patch -d $(ROOT)/$(ECO_SRC) -p1 -F 0 -s --no-backup-if-mismatch < $(ROOT)/eco/remap.patch
