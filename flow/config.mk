# Design settings for the stock flow, grouped by stage. flow/flow.mk passes the paths in FLOW_*.

export PLATFORM         = asap7
export DESIGN_NAME      = grimma_op
export DESIGN_NICKNAME  = grimma_op

# Libraries and corners
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Reports: the hooks write their own
export SKIP_REPORT_METRICS   = 1

# Synthesized netlist, and the constraints read through a check that every query matches
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE         = $(FLOW_SDC)
export FLOW_CONSTRAINTS

# Floorplan
# Outline fixed at RTL freeze: the 1.6:1 die that the frozen netlist fills to 50%
export FLOORPLAN_DIE         = 165.888 103.68
export FLOORPLAN_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.62
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_SCRIPTS)/post_pdn.tcl

# Routing layers: signals on M1 to M7, with M1 left to the cells' own pins; supplies up to M9
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# Clock tree. Timing is repaired in POST_CTS_TCL, after the constraints are read again against the built tree,
# and SDC_FILE is unset by then, so the constraints come under a name of our own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SCRIPT     = $(FLOW_SDC)
export SETUP_SLACK_MARGIN     = 0

# The register files are clocked this many ps ahead of the registers' mean at the slow corner (specification,
# section Clock tree)
export MACRO_CLOCK_OFFSET     = 50

# Hold is repaired with 15 ps in hand at both corners, for what routing and extraction take back
export HOLD_SLACK_MARGIN      = 15

# Global route, and no antenna repair here or after detailed routing, since the kit has no antenna rules
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR    = 1

# Detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finish. The drop is judged at sign-off from the bumps, so the flow's own grid analysis, which feeds every strap,
# is left out.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_timing.tcl
