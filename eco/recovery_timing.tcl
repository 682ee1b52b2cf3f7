# Timing facts of a routed layout for the recovery's diagnosis, in one mode at one corner: the layout's own routed
# parasitics, the mode's constraints, and tab-separated tables that eco/recovery_diagnosis.py reads.
#
# DIAG_DEF, DIAG_SPEF, DIAG_PLATFORM, DIAG_SDC (constraints), DIAG_CORNER (SS, TT or FF, or all with
# DIAG_WRITE_SDC: see below), DIAG_OUT (a folder); DIAG_STRUCTURE=1 also writes the cells, their clock leaves and the hold buffers' connections;
# DIAG_HOLD_ENDS=PS writes only the ends under PS of hold slack (the recovery's check of its routed result).

set platform $::env(DIAG_PLATFORM)
set corner $::env(DIAG_CORNER)
set out $::env(DIAG_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DIAG_DEF)

# Liberty of one corner, or of all three with DIAG_CORNER=all
set lib_dir $platform/lib/NLDM
proc read_corner {lib_dir tag scene} {
    set corner_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach flavour {L R SL} {
        foreach file [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                OA_${flavour}VT_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
                SEQ_${flavour}VT_${tag}_nldm_220123.lib] {
            read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty {*}$corner_args $lib_dir/fakeregfile_128x64.lib
    read_liberty {*}$corner_args $lib_dir/fakeregfile_64x64.lib
}

# The port budgets count from the register whose clock arrival is nearest the mean at every corner, as sign-off
# takes it. That register depends on the corners loaded, so DIAG_CORNER=all loads the three, reads the wires and then
# the constraints, and writes them out with the reference registers named (DIAG_WRITE_SDC). The one-corner sessions
# read that file, so that each corner's budgets count from the same register.
if {$corner eq "all"} {
    define_corners SS TT FF
    foreach tag {SS TT FF} {
        read_corner $lib_dir $tag $tag
    }
    read_spef $::env(DIAG_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(DIAG_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(DIAG_WRITE_SDC)
    puts "DIAGNOSIS TIMING DONE"
    exit 0
}
read_corner $lib_dir $corner ""
set ::clock_tree_built 1
read_sdc $::env(DIAG_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DIAG_SPEF)
# The timer builds its graph at the first timing query; a property read before that crashes it
report_worst_slack -max -digits 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The recovery's check: every end under the given hold slack, and nothing else
if {[info exists ::env(DIAG_HOLD_ENDS)] && $::env(DIAG_HOLD_ENDS) ne ""} {
    set stream [open $out/hold_ends.tsv w]
    puts $stream "pin\tslack"
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $::env(DIAG_HOLD_ENDS)] {
        puts $stream [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $stream
    report_worst_slack -min -digits 2 > $out/worst.rpt
    report_worst_slack -max -digits 2 >> $out/worst.rpt
    puts "DIAGNOSIS TIMING DONE"
    exit 0
}

# A number or NA for a property that the timer leaves empty or infinite
proc value {object property} {
    set found [get_property $object $property]
    if {$found eq "" || $found eq "INF" || $found eq "-INF" || abs($found) > 1e20} {
        return NA
    }
    return [format %.2f $found]
}

proc is_hold_buffer {name} {
    return [regexp {^(eco_)?hold[0-9]+$} $name]
}

# Cells: master, area, place, and for each register, latch and macro the net on its clock pin and that net's driver
if {[info exists ::env(DIAG_STRUCTURE)] && $::env(DIAG_STRUCTURE) eq "1"} {
    set stream [open $out/cells.tsv w]
    puts $stream "cell\tmaster\tarea\tx\ty\tclock_net\tclock_driver\tclock_parent_net"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set clock_net ""
        set clock_driver ""
        set parent ""
        foreach pin {CLK clk rclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set clock_net [$net getName]
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    set clock_driver [[$driver getInst] getName]
                    set input [[$driver getInst] findITerm A]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set parent [[$input getNet] getName]
                    }
                }
                break
            }
        }
        puts $stream [format "%s\t%s\t%.5f\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [$master getName] $area \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            $clock_net $clock_driver $parent]
    }
    close $stream

    # Hold buffers: the pin that drives each one's input, and the pins on its output net
    set stream [open $out/hold_buffers.tsv w]
    puts $stream "buffer\tdriver\tloads"
    foreach inst [$block getInsts] {
        if {![is_hold_buffer [$inst getName]]} {
            continue
        }
        set in_net [[$inst findITerm A] getNet]
        set driver [$in_net getFirstOutput]
        if {$driver ne "NULL"} {
            set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        } elseif {[llength [$in_net getBTerms]] > 0} {
            set driver_name "port:[[lindex [$in_net getBTerms] 0] getName]"
        } else {
            set driver_name "none"
        }
        set loads {}
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$out_net getBTerms] {
            lappend loads "port:[$bterm getName]"
        }
        puts $stream "[$inst getName]\t$driver_name\t[join $loads ,]"
    }
    close $stream
}

# Pins: every input and output pin of a cell, with its arrivals and slacks in this mode and corner
set stream [open $out/pins.tsv w]
puts $stream "pin\tdirection\tarrival_min\tarrival_max\tslack_min\tslack_max"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        set arrival_min NA
        foreach edge {rise fall} {
            set found [value $pin arrival_min_$edge]
            if {$found ne "NA" && ($arrival_min eq "NA" || $found < $arrival_min)} {
                set arrival_min $found
            }
        }
        set arrival_max NA
        foreach edge {rise fall} {
            set found [value $pin arrival_max_$edge]
            if {$found ne "NA" && ($arrival_max eq "NA" || $found > $arrival_max)} {
                set arrival_max $found
            }
        }
        puts $stream "$name\t$direction\t$arrival_min\t$arrival_max\t[value $pin slack_min]\t[value $pin slack_max]"
    }
}
close $stream

# Hold buffers at this corner: input slew and the load on the output, for the cell choice. The timer prints a
# net's load only to a stream, so the reports go to a file that is read back.
set net_file $out/hold_buffer_nets.txt
file delete $net_file
set hold_names {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
        set name [$inst getName]
        lappend hold_names $name
        set net_name [get_full_name [get_nets -of_objects [sta::find_pin $name/Y]]]
        report_net -digits 4 $net_name >> $net_file
    }
}
set load_of {}
set current ""
set stream [open $net_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net (.*)$} $line -> current]} {
        continue
    }
    if {[regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $line -> low - high]} {
        dict set load_of $current [expr {$high ne "" ? $high : $low}]
    }
}
close $stream
set stream [open $out/hold_buffer_loads.tsv w]
puts $stream "buffer\tslew_in\tload"
foreach name $hold_names {
    set net_name [get_full_name [get_nets -of_objects [sta::find_pin $name/Y]]]
    if {![dict exists $load_of $net_name]} {
        error "recovery_timing: no load for $name on $net_name"
    }
    puts $stream "$name\t[value [sta::find_pin $name/A] slew_min]\t[dict get $load_of $net_name]"
}
close $stream

# Hold paths into every scan input and into every pin that a hold buffer drives, with launch and capture clock
# arrivals, clock-to-output and the hold time
if {[info exists ::env(DIAG_HOLD_PATHS)] && $::env(DIAG_HOLD_PATHS) eq "1"} {
    set ends {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set ends "[$inst getName]/SI" 1
        }
        if {[is_hold_buffer [$inst getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal] && ![is_hold_buffer [[$load getInst] getName]]} {
                    dict set ends "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
                }
            }
        }
    }
    set pins [lmap name [dict keys $ends] {sta::find_pin $name}]
    report_checks -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format json > $out/hold_paths.json
}

# Worst slack by path group, as a check on the figures above
report_checks -path_delay min -group_path_count 1 -format end -digits 1 > $out/worst.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $out/worst.rpt
report_worst_slack -min -digits 2 >> $out/worst.rpt
report_worst_slack -max -digits 2 >> $out/worst.rpt
puts "DIAGNOSIS TIMING DONE"
