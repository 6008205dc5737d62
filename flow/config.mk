FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ettringite_bin
export DESIGN_NICKNAME = ettringite_bin
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/ettringite_bin.sdc
export PROJECT_SDC = $(SDC_FILE)

# macros
SRAM_NAMES = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the hand-off views only; the flow itself times slow and fast
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
# outline.tcl sets DIE_AREA and CORE_AREA from the synthesized netlist
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/l2_stage.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# scan chains are stitched by location after global placement
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Trees are built on the clock ports' nets alone. Below each clock gate there is no tree: the
# gates are cloned among their registers first (flow/clock_gate_clone.tcl), and the tree
# builder clusters the gate copies, which it treats as macros, 20 to a leaf like the
# registers. The gated trees' BUFx24 roots with double
# spacing had been one of the two spots that r12's detailed routing could not clear, so the
# trees keep BUFx12 and the default routing rule.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
	-macro_clustering_size 20 -macro_clustering_max_diameter 50 \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -repair_clock_nets -apply_ndr none \
	-clk_nets {core_clk fabric_clk}
# repair waits until the constraints have been read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# the stage reports are read by the project's own scripts instead
export SKIP_REPORT_METRICS = 1

# global route
# The flow's own repair at global route runs setup repair to the end, which took longer than
# the routing; the project's hook bounds it.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
# Global routing weighs each net's resistance. Leaf clock nets take the signal layers, and
# without it 88% of their guides lay on M1 to M3 (run r08).
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# detailed route
# Hold is timed and repaired again on the global-route database as written.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
# The first iteration of r06 and r07 left 54,115 and 45,138 violations, and r07 stopped
# after iterations 0 and 1 with 7,626. The router now runs its whole schedule, to no
# violations or its last iteration, and so does the ECO's. On the routed layout the
# router's incremental mode, which routes only the nets without wires, grew past the
# machine's 47 GB.
export DETAILED_ROUTE_END_ITERATION = 64
export ECO_ROUTE_END_ITERATION = 64

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
