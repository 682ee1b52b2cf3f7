# Routed timing and layout facts of the register-file clock branch, in one mode at one corner

set platform $::env(BRANCH_PLATFORM)
set corner $::env(BRANCH_CORNER)
set mode $::env(BRANCH_MODE)
set out $::env(BRANCH_OUT)
file mkdir $out

proc option {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(BRANCH_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Layout tables need no timing: the cell area under the ceiling and the sites beside each macro clock pin
if {$corner eq "layout"} {
    set signal_area 0.0
    set signal_cells 0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $master]}]
            lappend macros $inst
            continue
        }
        if {[$master isFiller]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal_area [expr {$signal_area + [area_um2 $master]}]
                incr signal_cells
                break
            }
        }
    }
    set die [$block getDieArea]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set stream [open $out/area.tsv w]
    puts $stream "item\tvalue"
    puts $stream [format "die_area_um2\t%.4f" $die_area]
    puts $stream [format "macro_area_um2\t%.4f" $macro_area]
    puts $stream [format "signal_cell_area_um2\t%.4f" $signal_area]
    puts $stream [format "signal_cells\t%d" $signal_cells]
    puts $stream [format "ceiling_um2\t%.4f" [expr {$die_area / 2.0 - $macro_area}]]
    close $stream

    # The rows stop at the flow's row halo and the macros carry a placement halo of their own, so a site beside a
    # clock pin is legal only outside the larger of the two
    set halo_x [expr {round([option BRANCH_HALO_X 0] * $dbu)}]
    set halo_y [expr {round([option BRANCH_HALO_Y 0] * $dbu)}]
    set window_width [expr {round([option BRANCH_WINDOW_UM 10] * $dbu)}]
    set window_rows [option BRANCH_WINDOW_ROWS 5]

    # windows: one beside each clock pin, on the side of the macro edge nearest the pin
    set windows {}
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set keep_x $halo_x
        set keep_y $halo_y
        if {$halo ne "NULL"} {
            set keep_x [expr {max($keep_x, [$halo xMin], [$halo xMax])}]
            set keep_y [expr {max($keep_y, [$halo yMin], [$halo yMax])}]
        }
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {rclk wclk}} {
                continue
            }
            lassign [$iterm getAvgXY] - pin_x pin_y
            set west [expr {$pin_x - [$box xMin]}]
            set east [expr {[$box xMax] - $pin_x}]
            if {$west <= $east} {
                set x_high [expr {[$box xMin] - $keep_x}]
                set x_low [expr {$x_high - $window_width}]
                set side west
            } else {
                set x_low [expr {[$box xMax] + $keep_x}]
                set x_high [expr {$x_low + $window_width}]
                set side east
            }
            dict set windows "[$macro getName]/$pin" [list $x_low $x_high $pin_x $pin_y $side]
        }
    }

    # Rows that reach into each window, the nearest to the pin's height first, and the sites that fit in the window
    set rows [$block getRows]
    set row_sites {}
    set window_y {}
    dict for {name window} $windows {
        lassign $window x_low x_high pin_x pin_y
        set candidates {}
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high} {
                continue
            }
            set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
            lappend candidates [list [expr {abs($middle - $pin_y)}] $row]
        }
        set nearest [lsort -real -index 0 $candidates]
        if {[llength $nearest] == 0} {
            error "clock_branch_timing: no row beside $name"
        }
        set centre [[[lindex $nearest 0 1] getBBox] yMin]
        set sites {}
        foreach entry $nearest {
            set row [lindex $entry 1]
            set row_box [$row getBBox]
            set offset [expr {round(double([$row_box yMin] - $centre) / ([$row_box yMax] - [$row_box yMin]))}]
            if {abs($offset) > $window_rows / 2} {
                continue
            }
            set width [[$row getSite] getWidth]
            set step [$row getSpacing]
            lassign [$row getOrigin] origin_x origin_y
            set first [expr {max(0, int(ceil(double($x_low - $origin_x) / $step)))}]
            set last [expr {min([$row getSiteCount] - 1, int(floor(double($x_high - $width - $origin_x) / $step)))}]
            for {set index $first} {$index <= $last} {incr index} {
                lappend sites [list $offset [expr {$origin_x + $index * $step}] [$row_box yMin] [$row_box yMax] $width]
            }
        }
        dict set row_sites $name $sites
        set y_values [concat [lmap site $sites {lindex $site 2}] [lmap site $sites {lindex $site 3}]]
        dict set window_y $name [list [tcl::mathfunc::min {*}$y_values] [tcl::mathfunc::max {*}$y_values]]
    }

    # Each site is empty, under a fill cell (filler or decap) or under another cell
    set occupants {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict for {name window} $windows {
            lassign $window x_low x_high
            lassign [dict get $window_y $name] y_low y_high
            if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
                continue
            }
            set kind other
            if {[$master isFiller]} {
                set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
            }
            dict lappend occupants $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind [$inst getName]]
        }
    }
    set stream [open $out/clock_pin_sites.tsv w]
    puts $stream "pin\tside\tpin_x\tpin_y\twindow_x_low\twindow_x_high\trows\tsites\tempty\tfiller\tdecap\tother\tlongest_free_run"
    dict for {name window} $windows {
        lassign $window x_low x_high pin_x pin_y side
        set counts {empty 0 filler 0 decap 0 other 0}
        set runs {}
        set run_row ""
        set run 0
        set longest 0
        set row_offsets {}
        foreach site [lsort -index 0 -integer [lsort -index 1 -integer [dict get $row_sites $name]]] {
            lassign $site offset site_x y_low y_high width
            dict set row_offsets $offset 1
            set kind empty
            if {[dict exists $occupants $name]} {
                foreach cell [dict get $occupants $name] {
                    lassign $cell cell_x_low cell_y_low cell_x_high cell_y_high cell_kind
                    if {$cell_x_low < $site_x + $width && $cell_x_high > $site_x && $cell_y_low < $y_high && $cell_y_high > $y_low} {
                        set kind $cell_kind
                        break
                    }
                }
            }
            dict incr counts $kind
            # a run of sites that a new cell can take after the fill is removed
            if {$offset ne $run_row} {
                set run_row $offset
                set run 0
            }
            if {$kind ne "other"} {
                incr run
                set longest [expr {max($longest, $run)}]
            } else {
                set run 0
            }
        }
        puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d\t%d\t%d\t%d\t%d\t%d" $name $side [microns $pin_x] \
            [microns $pin_y] [microns $x_low] [microns $x_high] [dict size $row_offsets] \
            [llength [dict get $row_sites $name]] [dict get $counts empty] [dict get $counts filler] \
            [dict get $counts decap] [dict get $counts other] $longest]
    }
    close $stream
    puts "CLOCK BRANCH TIMING DONE"
    exit 0
}

# Liberty of one corner, or of all three with BRANCH_CORNER=all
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

# The port budgets count from the register nearest the mean clock arrival at all three corners, as sign-off takes
# it, so the constraints are first read with the three corners and written out with that register named
if {$corner eq "all"} {
    define_corners SS TT FF
    foreach tag {SS TT FF} {
        read_corner $lib_dir $tag $tag
    }
    read_spef $::env(BRANCH_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(BRANCH_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(BRANCH_WRITE_SDC)
    puts "CLOCK BRANCH TIMING DONE"
    exit 0
}

read_corner $lib_dir $corner ""
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BRANCH_SPEF)
suppress_message STA 1010
# The timer builds its graph at the first timing query; a property read before that crashes it
report_worst_slack -max -digits 2

# cells by kind
set macros {}
set registers {}
foreach cell [all_registers -cells] {
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
        lappend macros $cell
    } else {
        lappend registers $cell
    }
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {rclk wclk}} {
        lappend macro_inputs $pin
    }
}
set register_ends [concat $registers [all_outputs]]

# A number or NA for a property that the timer leaves empty or infinite
proc value {found} {
    if {$found eq "" || $found eq "INF" || $found eq "-INF" || abs($found) > 1e20} {
        return NA
    }
    return [format %.3f $found]
}

# groups: name, then find_timing_paths arguments
set groups [list \
    overall {} \
    into_register_files [list -from [concat $registers [all_inputs]] -to $macro_inputs] \
    out_of_register_files [list -from $macros -to $register_ends] \
    between_register_files [list -from $macros -to $macro_inputs]]

# The worst path of a group, read out before the next search frees it
proc worst_path {delay arguments} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return [list NA "" ""]
    }
    return [list [value [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# Setup only at SS; hold at every corner
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set stream [open $out/groups.tsv w]
puts $stream "mode\tcorner\tcheck\tgroup\tslack\tstartpoint\tendpoint"
foreach check $checks {
    foreach {name arguments} $groups {
        lassign [worst_path $check $arguments] slack start end
        puts $stream [join [list $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $name $slack $start $end] "\t"]
    }
}
close $stream

# Every register-file input pin's own slack
set stream [open $out/macro_inputs.tsv w]
puts $stream "pin\tmacro\tsetup_slack\thold_slack"
foreach pin $macro_inputs {
    set setup [expr {$corner eq "SS" ? [value [get_property $pin slack_max]] : "NA"}]
    puts $stream [join [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] $setup \
        [value [get_property $pin slack_min]]] "\t"]
}
close $stream

if {[option BRANCH_CLOCK] ne "1"} {
    puts "CLOCK BRANCH TIMING DONE"
    exit 0
}

# Clock tree pins from each clock port through buffers, inverters and clock gates, as the layout figures trace them
set clock_ports {core_clk fabric_clk tap_tck}
set tree_pins {}
foreach clock $clock_ports {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            lappend tree_pins [list "[$inst getName]/$pin" [$net getName] $clock]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

proc pin_class {name net clock} {
    set cell [file dirname $name]
    set pin [file tail $name]
    if {[string match macro_clock_buffer_* $cell] && $pin eq "Y"} {
        return branch_leaf_output
    }
    if {[string match *.u_macro $cell] && $pin in {rclk wclk}} {
        return macro_clock_pin
    }
    if {[string match macro_clock_* $cell] || [string match macro_clock_* $net]} {
        return branch_trunk_or_root
    }
    return [expr {$clock eq "core_clk" ? "core_clk_tree" : "other_tree"}]
}

set limit [option BRANCH_SLEW_LIMIT 60]
set stream [open $out/clock_pins.tsv w]
puts $stream "pin\tnet\tclock\tclass\tslew"
set over_nets {}
foreach entry $tree_pins {
    lassign $entry name net clock
    set pin [sta::find_pin $name]
    set slew [expr {$pin eq "NULL" || $pin eq "" ? "NA" : [value [get_property $pin slew_max]]}]
    puts $stream [join [list $name $net $clock [pin_class $name $net $clock] $slew] "\t"]
    if {$slew ne "NA" && $slew > $limit} {
        dict set over_nets $net 1
    }
}
close $stream

# Nets with a pin over the limit: driver, load, routed length and fanout. The timer prints a net's load and the
# router its length only to the log, so both are caught as text. The capture runs its command in a scope of its
# own, so each command goes in with the net's name already filled in.
set stream [open $out/clock_nets.tsv w]
puts $stream "net\tdriver\tmaster\tload_ff\twire_um\tfanout"
foreach name [dict keys $over_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr fanout
        }
    }
    with_output_to_variable report [list report_net -digits 4 $name]
    if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
        error "clock_branch_timing: no load for $name"
    }
    set load [expr {$high ne "" ? $high : $low}]
    with_output_to_variable report [list report_wire_length -net $name -detailed_route]
    if {![regexp {wire length: *([0-9.]+) *um} $report -> length]} {
        error "clock_branch_timing: no routed length for $name"
    }
    puts $stream [join [list $name $driver_name $master $load $length $fanout] "\t"]
}
close $stream

# Late arrival at each clock pin of the edge that clocks it, counted from that edge at the port. Negative-edge flops
# take the falling edge at the pin, which may come from either clock edge where the tree inverts.
proc arrivals {pins} {
    sta::redirect_string_begin
    foreach pin $pins {
        sta::report_line "PIN [get_full_name $pin]"
        report_arrival -digits 3 $pin
    }
    set report [sta::redirect_string_end]
    set falling {}
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        dict set falling [get_full_name $pin] [regexp {^(DFFL|SDFL)} $master]
    }
    set result {}
    set pin ""
    foreach line [split $report \n] {
        if {[regexp {^PIN (.+)$} $line -> pin]} {
            continue
        }
        if {$pin eq "" || ![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
                rise_early rise_late fall_early fall_late]} {
            continue
        }
        set value [expr {[dict get $falling $pin] ? $fall_late : $rise_late}]
        if {![string is double -strict $value]} {
            continue
        }
        if {$edge eq "v"} {
            set value [expr {$value - [get_property [get_clocks $clock] period] / 2.0}]
        }
        if {![dict exists $result $pin] || $value > [dict get $result $pin]} {
            dict set result $pin $value
        }
    }
    return $result
}

set register_clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_clock_pins $pin
    }
}
set macro_clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]

# With the constraints' derates first, then nominal as the layout figures take the lead
set with_derates [arrivals [concat $register_clock_pins $macro_clock_pins]]
unset_timing_derate
set nominal [arrivals [concat $register_clock_pins $macro_clock_pins]]
set stream [open $out/clock_arrivals.tsv w]
puts $stream "pin\tkind\tarrival_ps\tnominal_ps"
foreach pin [concat $register_clock_pins $macro_clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
    set late [expr {[dict exists $with_derates $name] ? [format %.3f [dict get $with_derates $name]] : "NA"}]
    set plain [expr {[dict exists $nominal $name] ? [format %.3f [dict get $nominal $name]] : "NA"}]
    puts $stream "$name\t$kind\t$late\t$plain"
}
close $stream
puts "CLOCK BRANCH TIMING DONE"
