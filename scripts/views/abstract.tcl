# The routed block's abstracts as OpenROAD writes them, from which abstract.py builds the chip's LEF

source [file join [file dirname [info script]] design.tcl]

# Obstructions that close gaps of up to ten pitches, OpenROAD's default, and the exact union of the shapes
write_abstract_lef $::env(VIEWS_CLOSED)
write_abstract_lef -bloat_factor 0 $::env(VIEWS_EXACT)
