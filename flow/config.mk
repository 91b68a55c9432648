export CSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = bernina_cse
export DESIGN_NICKNAME = bernina_cse

# synthesis
export SYNTH_HDL_FRONTEND = slang
CSE_RTL ?= $(CSE_ROOT)/rtl/cse_pkg.sv \
  $(filter-out %/cse_pkg.sv,$(sort $(wildcard $(CSE_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(CSE_ROOT)/rtl/macros/*.sv))
export VERILOG_FILES = $(CSE_RTL)
# trial widths only; the design's width is the RTL default
ifdef GANG_WIDTH
export VERILOG_TOP_PARAMS = GANG_WIDTH $(GANG_WIDTH)
endif
export SDC_FILE = $(CSE_ROOT)/constraints/bernina_cse.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# memories mapped word by word, so that register arrays keep the RTL's names
export SYNTH_SCRIPT = $(CSE_ROOT)/flow/synth.tcl

# macros
CSE_MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(CSE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CSE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 211.572 295.38
export CORE_AREA = 1.08 1.08 210.492 294.30
export FOOTPRINT_TCL = $(CSE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CSE_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(CSE_ROOT)/flow/pdn.tcl
export PRE_FLOORPLAN_TCL = $(CSE_ROOT)/flow/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(CSE_ROOT)/flow/scan_replace.tcl
export POST_PDN_TCL = $(CSE_ROOT)/flow/check_grid.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# Padding of two sites a side in global placement and one in legalization leaves room for pin
# access on M2 to M4, where run closure2's router kept most of its violations among the dense
# control and context cells (end-of-line keep-out, spacing, shorts).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(CSE_ROOT)/flow/context_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(CSE_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CSE_ROOT)/flow/post_place.tcl

# clock tree and repair
# Leaves of at most 20 registers within 20 um under a BUFx12 keep the clock pins near 30 ps at SS
# and the macro level's clusters of clock gates within 30 um (Floorplan and flow, Clock tree).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  -sink_buffer_max_cap_derate 0.2 -repair_clock_nets
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE after synthesis, so the hooks read the constraints under this name.
export CSE_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CSE_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(CSE_ROOT)/flow/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CSE_ROOT)/flow/pre_global_route.tcl
# The present floorplan still keeps overflow over the bands (design review row DR-10), so the global
# route and the incremental routes of its repair are allowed to end with it. Set CSE_ALLOW_OVERFLOW
# to 0 for a floorplan that routes clean, so that overflow stops the flow here.
export CSE_ALLOW_OVERFLOW ?= 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose \
  $(if $(filter 1,$(CSE_ALLOW_OVERFLOW)),-allow_congestion)
# The flow's own repair at global routing would fix hold without the HB delay cells. It is left off,
# and the hook repairs as the clock tree step does.
export SKIP_INCREMENTAL_REPAIR = 1
# hold buffers that each hold repair after global routing may insert, in percent of the instances;
# on one endpoint that it cannot fix, the repair otherwise goes on without end
export CSE_HOLD_BUFFER_PERCENT = 0.5
export POST_GLOBAL_ROUTE_TCL = $(CSE_ROOT)/flow/post_global_route.tcl
# The technology has no antenna rules. With overflow kept, the repair step also left the global
# routes unreadable for the parasitic estimate after it (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# The router runs to the flow's own iteration limit, with a violation report after each
# iteration for make drc-png. Run closure3 stopped it after four iterations with 795 violations.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1

# rounds of the repair after routing, each with a whole detailed route
export CSE_REPAIR_ROUNDS ?= 1

# final report
export PRE_FINAL_REPORT_TCL = $(CSE_ROOT)/flow/pre_final_report.tcl

# reports
# The stage reports took half of detailed placement at this size, so they are left out and
# make report-paths gives the slack instead.
export SKIP_REPORT_METRICS = 1
