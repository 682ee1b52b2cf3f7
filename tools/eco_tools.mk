# The router's own options for the ECO's repair. No cell moves, nothing is placed again and the clock tree stays,
# so that repair changes only the cells and nets that the ECO leaves free of dont_touch.
REVB_ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
	-skip_buffer_removal -skip_remap

# The router's extraction reaches its own timer only with this option; without it the recovery's hold check would
# time the layout with no wires
RECOVERY_EXTRACT_ARGS := -for_timing

# The router's own command that keeps the nets of a metal change to a range of layers
ECO_NET_LAYERS_COMMAND := set_net_routing -layers
