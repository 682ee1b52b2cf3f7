# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
set m6_width [expr {[info exists ::env(PDN_M6_WIDTH)] ? $::env(PDN_M6_WIDTH) : 0.288}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 -offset 0.513

# Risers and mesh for the bumps. The M8 and M9 straps are the layers' widest, 6.48 um apart, and the M7 risers
# 10.8 um apart: at the first placement's estimated power, 1.6 um straps 10.8 um apart with risers every 21.6 um
# dropped 3.4 % against the 2.4 % that sign-off allows. The 900 MHz grade sets the riser pitch and the M8 spacing
# from its own drop map (flow/config_900.mk); the M9 straps carry the wide outline's bump feed points and stay there.
set riser_pitch [expr {[info exists ::env(PDN_RISER_PITCH)] ? $::env(PDN_RISER_PITCH) : 10.8}]
set m8_spacing [expr {[info exists ::env(PDN_M8_SPACING)] ? $::env(PDN_M8_SPACING) : 1.24}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $riser_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing $m8_spacing -pitch [expr {2 * (2.0 + $m8_spacing)}] -offset 1.0
set m9_spacing [expr {[info exists ::env(PDN_M9_SPACING)] ? $::env(PDN_M9_SPACING) : 1.24}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing $m9_spacing -pitch [expr {2 * (2.0 + $m9_spacing)}] -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the kit's via spacing, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across every macro's horizontal M4 supply pins, joined to the core's M6
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
