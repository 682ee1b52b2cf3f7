# Settings of release 1.7, revision C laid out anew in the tall outline: release 1.5's settings, and below them by
# stage what the tall die changes (specification, section A tall derivative)

include $(FLOW_SCRIPTS)/config_spares.mk

# Floorplan
# Release 1.2's die turned a quarter, with pins of its own. The pass-through flops need only 4.32 um of the 161.6 um
# edge (288 of 1.35 um by 0.27 um), and a 2.16 um strip at the east edge holds their port buffers, so the centre
# column keeps about 45 um between the lock-table macros. The north band holds the crossbar's ingress, tracker and
# snoop logic and the register file; the macro block stands below it, its centre north of the die's.
export FLOORPLAN_DIE          = 103.68 165.888
export FLOORPLAN_PASS_COLUMN  = 4.32
export FLOORPLAN_EAST_COLUMN  = 2.16
export FLOORPLAN_NORTH_BAND   = 41.04

# The grant queues stand 30.24 um apart, not 12.96 um, so that the spare grid's two middle columns fall beside them and
# not on them: with the narrow gap both islands moved off the macros, and the engine's sites between the queues lay
# 21.3 um from the nearest island (run tall-1)
export FLOORPLAN_ENGINE_GAP   = 30.24
export FOOTPRINT_TCL          = $(FLOW_SCRIPTS)/pins_tall.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/floorplan_tall.tcl

# Cells held to the data flow during global placement (flow/floorplan_tall.tcl): the snoop output and spare
# registers in a strip under the snoop pins, the TAP and BIST in the south west
export FLOORPLAN_PORT_REGISTERS = u_core.u_snoop_out.xbar_snoop u_core.u_snoop_out.spare
export FLOORPLAN_PORT_DEPTH   = 8.64
export FLOORPLAN_REGISTER_UNITS = u_fabric.
export FLOORPLAN_TEST_UNITS   = u_tap. u_bist.

# Placement
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/tall_post_global_place.tcl

# Spare islands on a grid of 4 columns by 6 rows, turned with the die
export SPARE_GRID             = 4 6

# Clock tree

# Global route

# Detailed route

# Finish
