export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export DESIGN_NAME = alnus_agg
export DESIGN_NICKNAME = alnus_agg
export PLATFORM = asap7

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

# macros
export MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# DONT_USE_CELLS is given on make's command line, because the platform overwrites it;
# synthesis maps at the slow corner, where the platform would take the fast one
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export FLOORPLAN_ASPECT = 2.5
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_MARGIN = 2.16
# the outline is frozen at the RTL freeze (die 378.0 x 151.2 um, core 373.68 x 146.88 um); this
# core area gives it back in whole rows and sites, where the area derived from the netlist
# after the staging head copies gave 382.05 x 152.82 um (run route-5)
export FLOORPLAN_CORE_AREA = 54880
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDED = u_reset_sync* u_clock_divider.* u_reset_control.ctl_reset*
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/floorplan_post_pdn.tcl
export M7_RESERVED_PERIOD = 3

# placement
# Global placement stops at 20% overflow and leaves the rest to legalization. Run to the
# default 10%, it spread every unit over the die (run route-11: 4,671 repair buffers after
# placement against 1,954, and setup at -1,049.6 ps after the tree).
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_scan_enable.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/restore_scan_enable.tcl
export SCAN_CHAINS = 16

# clock tree
# the trunk script builds the trunk and sets the leaf tree's arguments (CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
# the stock repair at global route is left out for its run time; slew and capacitance are
# repaired on global-route parasitics by the hook after it
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl
# hold repair on global-route parasitics, in the hook after the slew repair (run route-4)
export GRT_HOLD_REPAIR ?= 1
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layer_rc.tcl
