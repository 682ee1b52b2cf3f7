# Settings of release 1.5, revision B laid out anew at 800 MHz with spare islands: release 1.0's settings, and below
# them by stage what release 1.5 changes (specification, section Spare cells)

include $(FLOW_SCRIPTS)/config.mk

# Floorplan
# Release 1.2's die is release 1.0's, set above; its pins and pin order are taken from release 1.2's routed layout
# (PINS_LAYOUT_DEF, which flow/spares.mk names)
export FOOTPRINT_TCL          = $(FLOW_SCRIPTS)/pins_from_layout.tcl
export PINS_LAYOUT_DEF

# Placement
# Setup repair aims 50 ps past the period from placement on: the release holds at least +44 ps at SS, and the grade
# kept its routed setup above its placed figure with the same practice (run speed-7)
export SETUP_SLACK_MARGIN     = 50

# Spare islands after global placement (flow/spare_islands.tcl): 24 on a grid of 6 columns by 4 rows over the
# core, each in a box of 52 sites by 4 rows that fits the pin channels; the three nearest the register file hold
# fabric_clk flops and the one nearest the TAP the TAP's spare flops. A tie cell drives at most 8 inputs.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/spares_post_global_place.tcl
export SPARE_GRID             = 6 4
export SPARE_ISLAND_WIDTH     = 2.808
export SPARE_ISLAND_ROWS      = 4
export SPARE_FABRIC_ISLANDS   = 3
export SPARE_FABRIC_UNITS     = u_fabric.u_registers
export SPARE_TAP_UNITS        = u_tap
export SPARE_TIE_FANOUT       = 8

# Clock tree
# The grade's practice (flow/config_900.mk): chains stitched again along the tree's leaves, the kit's delay cells
# barred while the tree is built and freed for hold repair, the register files' branch sized for its edges with a
# leaf for each macro clock pin, hold repaired with 5 ps in hand and judged on routed parasitics
export SCAN_ORDER             = clock_leaf
export HOLD_ONLY_CELLS        = HB1xp67 HB2xp67 HB3xp67 HB4xp67
export MACRO_CLOCK_SLEW       = 50

# The branch is chosen by its lead at both corners: at most 55 ps at SS and at least 20 ps at FF (specification,
# section Spare cells). On the first layout the branch was chosen by its SS lead alone and the east group, behind the
# longest wires, led by only 13.6 ps at FF. Routed leads came out up to 5 ps under their estimates at FF and from
# 3 ps under to 1 ps over them at SS (run spares-1), so on estimated wires the branch aims at 52 ps at SS, at most
# 54 ps at SS and at least 24 ps at FF.
export MACRO_CLOCK_OFFSET     = 52
export MACRO_CLOCK_FF_FLOOR   = 24
export MACRO_CLOCK_SS_CEILING = 54

# The delay stages stand evenly along the line from the branch root to their trunk rather than beside the trunk. The
# root's net ran about 80 um to the east trunk on M4 and M5 (19 ohm/um), whose wire delay, the same at both corners,
# left the east group 18.4 ps of lead at FF with the choice above; a stage halfway cuts that wire's delay by half.
export MACRO_CLOCK_STAGE_SPREAD = 1
export HOLD_SLACK_MARGIN      = 5

# Global route

# Detailed route

# Finish
