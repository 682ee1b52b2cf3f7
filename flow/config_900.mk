# Settings of the 900 MHz grade: release 1.0's settings, and below them by stage what the grade changes

include $(FLOW_SCRIPTS)/config.mk

# Floorplan
# Power grid from the grade's first drop map (run speed-3): VDD dropped 2.403% at the west wait-list macro, the
# far corner from the VDD bumps, and 59% of the grid's loss was in the M8 and M9 mesh and 19% in the M6 straps, which
# reach the M7 risers every 10.8 um. Risers twice as dense halve the M6 run, and M8 straps at 1.08 um spacing in
# place of 1.24 widen the M8 mesh by 5%.
export PDN_RISER_PITCH        = 5.4
export PDN_M8_SPACING         = 1.08

# Placement
# Setup repair aims 45 ps past the period, from placement on, since the layout must place at +35 ps or better before
# it is routed: revision B lost 56 ps from placement to the tree (specification, section Speed grade)
export SETUP_SLACK_MARGIN     = 45

# Clock tree
# The scan chains are stitched again once the tree is built, flop after flop along the tree's leaves, so that
# neighbouring flops of a chain share a leaf and their hops need no hold delay for skew between branches
export SCAN_ORDER             = clock_leaf

# The tree builder took the delay cells for two tree buffers (run speed-4), so they are barred while it runs and
# freed again for hold repair
export HOLD_ONLY_CELLS        = HB1xp67 HB2xp67 HB3xp67 HB4xp67

# The register files' branch keeps every pin's slew within 50 ps on estimated wires at the worse corner, 10 ps under
# the specification's 60 ps for what routing adds: one leaf buffer for each macro clock pin, and delay stages ahead
# of each group's trunk for the arrival that the leaves' sizes no longer give (flow/macro_clock_branch.tcl). The
# first branch's leaves, sized for arrival alone, reached 135.1 ps on the routed layout (run speed-5).
export MACRO_CLOCK_SLEW       = 50

# Hold is repaired with the kit's delay cells allowed and 5 ps in hand, because the routed check of the final stage
# takes over what the estimated wires leave (specification, section Hold repair)
export HOLD_SLACK_MARGIN      = 5

# Global route

# Detailed route

# Finish
