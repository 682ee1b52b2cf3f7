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

# Power grid from the tall layouts' drop maps (runs tall-1 and tall-2). Eight abutted slices see the bumps at eight
# phases, and at 14.72 um the west third of the die lies 40 um and more from every VSS bump: VSS dropped 3.60% at 1.25
# times the workload's power at the west grant queue on release 1.5's grid. M8 and M9 at their least spacing for 2 um
# straps (1 um) gave 3.48%, risers every 5.4 um as well 2.97%, every 3.6 um 2.76%, against 3%.
export PDN_RISER_PITCH        = 3.6
export PDN_M8_SPACING         = 1.0
export PDN_M9_SPACING         = 1.0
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
# The branch aims 4 ps lower at SS than release 1.5's: on the tall layouts the routed leads came out up to 3.4 ps over
# their estimates, and the east wait-list macro's wclk led by 55.4 ps against 55 (run tall-1)
export MACRO_CLOCK_OFFSET     = 48
export MACRO_CLOCK_SS_CEILING = 50

# A tracker line's clock gate drove six leaf buffers spread over 44 um from one BUFx8, whose routed edges reached
# 63.1 ps against 60 (run tall-1); tree buffers are sized up until their loads see at most 45 ps on estimated wires
export CLOCK_TREE_SLEW_AIM    = 45

# The chip's driver reaches the root over 83 um of wire: a buffer at the core_clk pin drives it instead, and one at
# fabric_clk's pin keeps its port's net free of clock pins
export CLOCK_ENTRY_BUFFER     = core_clk BUFx16f fabric_clk BUFx8

# Each lockup latch moves to the leaf nearest the registers' mean arrival once the chains are stitched again
export LOCKUP_AT_MEAN         = 1

# Each scan input gets a buffer of its own once the chains are stitched again (flow/post_cts.tcl)
export SCAN_IN_BUFFERS        = 1

# Global route

# Detailed route

# Finish
