# Liberty timing model of the routed block for one mode and corner, and the flat timing at the sampled ports

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] ports.tcl]

# The constraints come before the parasitics, so that the port loads reach the delay calculation
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNERS)
write_timing_model -library_name grimma_op_${mode}_$corner -cell_name grimma_op $::env(VIEWS_OUTPUT)
puts "model: $::env(VIEWS_OUTPUT) written"

# Flat timing at the sampled ports, once as signed off and once without the on-chip variation derates, which the
# model leaves out
set figures {}
foreach {interface sample_mode port} $port_samples {
    if {$sample_mode eq $mode} {
        dict set figures $port [port_figures $port]
    }
}
unset_timing_derate
set stream [open $::env(VIEWS_FLAT) w]
dict for {port derated} $figures {
    foreach figure $derated plain [port_figures $port] {
        lassign $figure check clock value
        puts $stream [list $port $check $clock $value [lindex $plain 2]]
    }
}
close $stream
puts "model: flat timing of [dict size $figures] ports in $::env(VIEWS_FLAT)"

# Latest and earliest arrival at every output after each clock edge that launches it inside the block, without the
# derates as in the model, for its companion with the earliest arrivals
set stream [open $::env(VIEWS_ARRIVALS) w]
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach transition {rise fall} {
        foreach delay {max min} {
            set paths [$vertex path_iterator $transition $delay]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp { (\S+) ([\^v]) clk_src } [$path tag] -> clock edge]
                    || [[[$path start_path] pin] is_top_level_port]} {
                    continue
                }
                set time [expr {([$path arrival] - [launch_edge_time $path]) * 1e12}]
                set key [list $clock $edge $transition $delay]
                if {![dict exists $found $key] || ($delay eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    dict for {key time} $found {
        lassign $key clock edge transition delay
        if {$delay eq "max" && [dict exists $found [list $clock $edge $transition min]]} {
            puts $stream [format "%s %s %s %s %.3f %.3f" [list [get_full_name $port]] $clock $edge $transition $time \
                [dict get $found [list $clock $edge $transition min]]]
        }
    }
}
close $stream
puts "model: output arrivals in $::env(VIEWS_ARRIVALS)"
