# Settings of the 900 MHz grade: release 1.0's settings, and below them by stage what the grade changes

include $(FLOW_SCRIPTS)/config.mk

# Floorplan

# Placement
# Setup repair aims 45 ps past the period, from placement on, since the layout must place at +35 ps or better before
# it is routed: revision B lost 56 ps from placement to the tree (specification, section Speed grade)
export SETUP_SLACK_MARGIN     = 45

# Clock tree
# The scan chains are stitched again once the tree is built, flop after flop along the tree's leaves, so that
# neighbouring flops of a chain share a leaf and their hops need no hold delay for skew between branches
export SCAN_ORDER             = clock_leaf

# Hold is repaired with the kit's delay cells allowed and 5 ps in hand, because the routed check of the final stage
# takes over what the estimated wires leave (specification, section Hold repair)
export HOLD_SLACK_MARGIN      = 5

# Global route

# Detailed route

# Finish
