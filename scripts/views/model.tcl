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

# On-chip variation at the inputs. The chip's derate on the model's cells can't reach its setup and hold tables, so
# we measure how far the block's derates move each input's setup and hold requirement on the flat block, and model.py
# adds that to the tables. Every input starts as in the generator, from an input delay of zero on no clock. The real
# clocks' paths are cut, and so are the paths to the outputs, whose delays the generator sets aside, so that exactly
# the generator's paths are timed.
set stream [open $::env(VIEWS_OUTPUT)]
set library [read $stream]
close $stream
set tables {}
set pins [regexp -all -inline -indices {\mpin\("[^"]+"\)} $library]
foreach at $pins next [lrange $pins 1 end] {
    set name [string range $library [expr {[lindex $at 0] + 5}] [expr {[lindex $at 1] - 2}]]
    set end [expr {$next eq "" ? [string length $library] : [lindex $next 0]}]
    set body [string range $library [lindex $at 1] $end]
    set kind {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_(rising|falling);}
    foreach group [lrange [split [string map [list "timing()" \x01] $body] \x01] 1 end] {
        if {[regexp $kind $group -> clock check edge]} {
            foreach {match transition value} \
                    [regexp -all -inline {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $group] {
                dict set tables $name [list $clock $edge $check $transition] $value
            }
        }
    }
}

sta::set_use_default_arrival_clock 1
set generator_start " [sta::get_name [sta::default_arrival_clock]] "
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[dict exists $tables [get_full_name $port]]} {
        set_input_delay 0 -add_delay $port
        dict set inputs [get_full_name $port] $port
    }
}
set_false_path -from [all_clocks]
set_false_path -to [all_outputs]

# Requirements in picoseconds from the required times at each input, for an input that one clock edge captures. The
# latest required time falls by the setup requirement and the earliest rises with the hold requirement, so each
# comes out off the generator's figure by one constant for each clock edge and check. An input without a constrained
# path has a required time of 1e30 s.
proc requirements {inputs start} {
    sta::find_requireds
    set found {}
    dict for {name port} $inputs {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach transition {rise fall} {
            foreach {check delay sign} {setup max -1 hold min 1} {
                set paths [$vertex path_iterator $transition $delay]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set required [$path required]
                    if {[string first $start [$path tag]] >= 0 && abs($required) < 1.0} {
                        dict set found $name [list $check $transition] [expr {$sign * $required * 1e12}]
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

# Requirements in picoseconds of one input, path by path, for each clock edge, exactly as the generator takes them
proc path_requirements {port start} {
    set found {}
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 100000 \
            -endpoint_path_count 1]
        foreach end $ends {
            set origin [[$end path] start_path]
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [string first $start [$origin tag]] < 0} {
                continue
            }
            set through [expr {[$end data_arrival_time] - [$origin arrival]}]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check setup
                set value [expr {($through - $latency + [$end margin]) * 1e12}]
            } else {
                set check hold
                set value [expr {($latency - $through + [$end margin]) * 1e12}]
            }
            set key [list [sta::get_name [$end target_clk]] [expr {[$edge transition] eq "^" ? "rising" : "falling"}] \
                $check $transition]
            if {![dict exists $found $key] || $value > [dict get $found $key]} {
                dict set found $key $value
            }
        }
    }
    return $found
}

proc measure {inputs tables constants by_path start} {
    set relative [requirements $inputs $start]
    set found {}
    dict for {name port} $inputs {
        if {$name in $by_path} {
            dict set found $name [path_requirements $port $start]
            continue
        }
        dict for {key value} [dict get $tables $name] {
            lassign $key clock edge check transition
            set figure [list $check $transition]
            if {[dict exists $relative $name $figure]} {
                dict set found $name $key \
                    [expr {[dict get $relative $name $figure] + [dict get $constants [list $clock $edge $check]]}]
            }
        }
    }
    return $found
}

# The constant of each clock edge and check, taken where most inputs agree on it. The input that gives it is also
# timed path by path, and so is every input with tables on two clock edges or with figures that disagree, such as
# one under a path delay exception that ignores the clock latency.
set relative [requirements $inputs $generator_start]
set offsets {}
dict for {name figures} $tables {
    dict for {key value} $figures {
        lassign $key clock edge check transition
        set figure [list $check $transition]
        if {[dict exists $relative $name $figure]} {
            set offset [expr {$value - [dict get $relative $name $figure]}]
            dict lappend offsets [list $clock $edge $check] [list $offset $name]
        }
    }
}
set constants {}
set by_path {}
dict for {group values} $offsets {
    lassign [lindex [lsort -real -index 0 $values] [expr {[llength $values] / 2}]] constant name
    dict set constants $group $constant
    lappend by_path $name
}
dict for {name figures} $tables {
    set agreed [expr {[llength [lsort -unique [lmap key [dict keys $figures] {lrange $key 0 1}]]] == 1}]
    dict for {key value} $figures {
        lassign $key clock edge check transition
        set figure [list $check $transition]
        set group [list $clock $edge $check]
        if {$agreed && (![dict exists $relative $name $figure] || ![dict exists $constants $group]
                || abs($value - [dict get $relative $name $figure] - [dict get $constants $group]) > 0.1)} {
            set agreed 0
        }
    }
    if {!$agreed} {
        lappend by_path $name
    }
}
set by_path [lsort -unique $by_path]

# Without derates every table must come out as generated
set plain [measure $inputs $tables $constants $by_path $generator_start]
set unmatched {}
dict for {name figures} $tables {
    dict for {key value} $figures {
        if {![dict exists $plain $name $key] || abs([dict get $plain $name $key] - $value) > 0.1} {
            lappend unmatched "$name $key"
        }
    }
}
if {[llength $unmatched]} {
    error "model: [llength $unmatched] setup and hold tables differ from the flat block without derates, such as\
        [join [lrange $unmatched 0 2] {, }]"
}

# Then with the derates as the mode's constraints set them
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set derates 0
foreach line [split $constraints \n] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
        incr derates
    }
}
if {$derates < 2} {
    error "model: [file tail $::env(VIEWS_SDC)] has $derates derates"
}
set derated [measure $inputs $tables $constants $by_path $generator_start]

# One line a port, clock edge and check: the change in picoseconds for a rising and a falling input, then the
# requirement with the derates for each, or - where the model has no such table
set stream [open $::env(VIEWS_OCV) w]
set lines 0
dict for {name figures} $tables {
    foreach group [lsort -unique [lmap key [dict keys $figures] {lrange $key 0 2}]] {
        set changes {}
        set requirements {}
        foreach transition {rise fall} {
            set key [concat $group $transition]
            if {![dict exists $figures $key]} {
                lappend changes -
                lappend requirements -
            } elseif {![dict exists $derated $name $key]} {
                error "model: $name $key untimed with the derates"
            } else {
                set value [dict get $derated $name $key]
                lappend changes [format %.3f [expr {$value - [dict get $plain $name $key]}]]
                lappend requirements [format %.3f $value]
            }
        }
        puts $stream [list $name {*}$group {*}$changes {*}$requirements]
        incr lines
    }
}
close $stream
puts "model: derate changes of [dict size $tables] inputs, [llength $by_path] of them timed path by path, $lines\
    lines, in $::env(VIEWS_OCV)"
