# Settings of release 1.8, revision D laid out anew in release 1.2's die and pins: release 1.5's settings, and below
# them by stage what revision D's layout changes (run revd-2)

include $(FLOW_SCRIPTS)/config_spares.mk

# Clock tree
# On release 1.5's settings the tree's mid-level buffer clkbuf_4_2__f_core_clk (BUFx4f) drove eight leaf buffers
# with a 63.5 ps edge on estimated wires and 62.9 ps routed, and one gated root 61.7 ps: tree buffers are sized up
# until their loads see at most 45 ps, as in release 1.7
export CLOCK_TREE_SLEW_AIM    = 45

# The west and east groups took no delay stage, leading by up to 60.3 ps at SS, because one BUFx6f stage cut the
# lead by 18 ps at SS and took the FF lead under its floor: the stronger stage cells take smaller steps
export MACRO_CLOCK_STAGE_SIZES = BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f

# Global route

# Detailed route

# Finish
