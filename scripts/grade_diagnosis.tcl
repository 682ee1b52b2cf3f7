# Setup paths of one layout or netlist by group, in one mode at one corner

set platform $::env(GRADE_PLATFORM)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)
set mode $::env(GRADE_MODE)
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
set routed [expr {[option GRADE_DEF] ne ""}]

# Liberty of one corner, or of all three with GRADE_CORNER=all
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
# it, so a layout's constraints are first read with the three corners and written out with that register named
if {$corner eq "all"} {
    read_def $::env(GRADE_DEF)
    define_corners SS TT FF
    foreach tag {SS TT FF} {
        read_corner $lib_dir $tag $tag
    }
    read_spef $::env(GRADE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(GRADE_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(GRADE_WRITE_SDC)
    puts "GRADE DIAGNOSIS DONE"
    exit 0
}

read_corner $lib_dir $corner ""
if {$routed} {
    read_def $::env(GRADE_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(GRADE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(GRADE_SPEF)
} else {
    # The synthesized netlist is timed with ideal clocks and no wire load, so every clock pin, the register files'
    # included, sees the clock at the same time
    read_verilog $::env(GRADE_NETLIST)
    link_design grimma_op
    read_sdc $::env(GRADE_SDC)
}
suppress_message STA 1010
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
set node_read_addresses [get_pins {u_node_sram_*.u_macro/raddr_in*}]
set table_macros [get_cells {u_table_sram_*.u_macro}]

# Hold at the register files' inputs: each pin's slack against the thresholds that a later clock lead would take
if {[option GRADE_HOLD] eq "1"} {
    set stream [open $out/macro_hold.tsv w]
    puts $stream "pin\tslack_min"
    foreach pin $macro_inputs {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            set slack NA
        }
        puts $stream "[get_full_name $pin]\t$slack"
    }
    close $stream
    report_worst_slack -min -digits 2 > $out/worst.rpt
    puts "GRADE DIAGNOSIS DONE"
    exit 0
}

# The forwarding loop starts at the P3 registers and ends at the same registers, which P2 loads
set loop_registers {}
set other_registers {}
set bist_registers {}
foreach cell $registers {
    set name [get_full_name $cell]
    if {[string match u_core.u_lock_pipeline.p3_* $name]} {
        lappend loop_registers $cell
    } else {
        lappend other_registers $cell
    }
    if {[string match u_bist.* $name]} {
        lappend bist_registers $cell
    }
}

set crossbar_inputs [get_ports {xbar_req_valid xbar_req_data* xbar_rel_valid xbar_rel_data* xbar_birsp_valid \
    xbar_birsp_data* xbar_snoop_ready}]
set crossbar_outputs [get_ports {xbar_req_ready xbar_rel_ready xbar_birsp_ready xbar_snoop_valid xbar_snoop_data*}]
set register_ends [concat $registers [all_outputs]]

# groups: name, then find_timing_paths arguments
set groups [list overall {}]
switch $mode {
    func {
        lappend groups \
            into_register_files [list -from [concat $registers [all_inputs]] -to $macro_inputs] \
            out_of_register_files [list -from $macros -to $register_ends] \
            between_register_files [list -from $macros -to $macro_inputs] \
            p2_table_to_node_address [list -from $table_macros -to $node_read_addresses] \
            forwarding_loop [list -from $loop_registers -to $loop_registers] \
            forwarding_to_node_address [list -from $loop_registers -to $node_read_addresses] \
            crossbar_inputs [list -from $crossbar_inputs] \
            crossbar_outputs [list -to $crossbar_outputs] \
            memory_controller_input [list -from [get_ports mc_grant_ready]] \
            memory_controller_outputs [list -to [get_ports {mc_grant_valid mc_grant_data*}]] \
            pass_through_inputs [list -from [get_ports neighbor_wdata_in*]] \
            pass_through_outputs [list -to [get_ports neighbor_wdata_out*]] \
            other_register_paths [list -from $other_registers -to $registers] \
            other_register_paths_loop [list -from $loop_registers -to $other_registers]
    }
    capture {
        lappend groups \
            fabric_to_core [list -from [get_clocks fabric_clk] -to [get_clocks core_clk]] \
            core_to_fabric [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]] \
            tck_to_core [list -from [get_clocks tap_tck] -to [get_clocks core_clk]] \
            core_to_tck [list -from [get_clocks core_clk] -to [get_clocks tap_tck]]
    }
    bist {
        lappend groups \
            bist_into_register_files [list -to $macro_inputs] \
            bist_out_of_register_files [list -from $macros -to $register_ends] \
            bist_controller [list -from $bist_registers -to $registers] \
            bist_controller_ends [list -to $bist_registers]
    }
}

# A group's failing endpoints, then its worst path. The timer frees a search's paths at the next search, so each
# path is read out before the next query.
proc time_group {arguments {prefix ""}} {
    set ends {}
    foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return [dict create ends $ends slack NA]
    }
    set start [get_property $worst startpoint]
    set from [expr {[get_property $start is_port] ? [get_full_name $start] : [get_full_name [get_cells -of_objects $start]]}]
    set found [dict create ends $ends slack [get_property $worst slack] start [get_full_name $start] \
        end [get_full_name [get_property $worst endpoint]] from $from cells [path_cells $worst]]
    if {$prefix ne ""} {
        write_path $worst $prefix.tsv
    }
    return $found
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $cells]
}

proc write_ends {file ends} {
    set stream [open $file w]
    puts $stream "endpoint\tslack"
    dict for {end slack} $ends {
        puts $stream "$end\t$slack"
    }
    close $stream
}

# The data path pin by pin, with full precision
proc write_path {path file} {
    set stream [open $file w]
    puts $stream "pin\tinstance\tmaster\tdirection\tarrival"
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            puts $stream "$name\t\tport\t[get_property $pin direction]\t[get_property $point arrival]"
            continue
        }
        set cell [get_cells -of_objects $pin]
        puts $stream "$name\t[get_full_name $cell]\t[get_property $cell ref_name]\t[get_property $pin direction]\t[get_property $point arrival]"
    }
    puts $stream "#slack\t[get_property $path slack]"
    close $stream
}

proc pair_arguments {found} {
    set from [dict get $found from]
    set from [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_cells $from]}]
    set to [dict get $found end]
    set to [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
    return [list -from $from -to $to]
}

set summary [open $out/groups.tsv w]
puts $summary "group\tworst_slack\tfailing_endpoints\tstartpoint\tendpoint"
set worst_paths {}
foreach {name arguments} $groups {
    set found [time_group $arguments $out/path_$name]
    write_ends $out/ends_$name.tsv [dict get $found ends]
    if {[dict get $found slack] eq "NA"} {
        puts $summary "$name\tNA\t0\t\t"
        continue
    }
    dict set worst_paths $name $found
    puts $summary "$name\t[dict get $found slack]\t[dict size [dict get $found ends]]\t[dict get $found start]\t[dict get $found end]"
    report_checks -path_delay max {*}[pair_arguments $found] -format json > $out/path_$name.json
    report_checks -path_delay max {*}[pair_arguments $found] -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 > $out/path_$name.rpt
}
close $summary

# cell area and threshold mix, the register files left out
set stream [open $out/cells.tsv w]
puts $stream "master\tcount\tarea"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    dict incr count_of [$master getName]
}
dict for {name count} $count_of {
    set master [[ord::get_db] findMaster $name]
    puts $stream [format "%s\t%d\t%.6f" $name $count [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
}
close $stream

if {[option GRADE_WHAT_IF] ne "1"} {
    puts "GRADE DIAGNOSIS DONE"
    exit 0
}

# What-if: threshold swaps in this session only, nothing written back. The clock tree, its gates and the register
# files keep their cells, so the clock arrivals stay those of the layout.
proc slvt_twin {cell} {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|macro_clock)} [get_full_name $cell]]} {
        return ""
    }
    set found [get_lib_cells -quiet */$twin]
    return [expr {[llength $found] ? [lindex $found 0] : ""}]
}

proc swap_cells {names} {
    set swapped {}
    foreach name $names {
        set cell [get_cells $name]
        set twin [slvt_twin $cell]
        if {$twin ne ""} {
            dict set swapped $name [get_property $cell ref_name]
            replace_cell $cell $twin
        }
    }
    return $swapped
}

proc slvt_count {} {
    set count 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match DECAP* $master] || [string match FILLER* $master]} {
            continue
        }
        incr total
        if {[string match *_SL $master]} {
            incr count
        }
    }
    return [list $count $total]
}

# each group's worst path alone with its own cells swapped, then put back
set stream [open $out/what_if_paths.tsv w]
puts $stream "group\tslack\tcells\tswapped\tslack_swapped"
dict for {name found} $worst_paths {
    set cells [dict get $found cells]
    set swapped [swap_cells $cells]
    set after [time_group [pair_arguments $found]]
    puts $stream "$name\t[dict get $found slack]\t[llength $cells]\t[dict size $swapped]\t[dict get $after slack]"
    dict for {cell master} $swapped {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
    }
}
close $stream

# Rounds: every cell on the worst path to each failing endpoint goes to SLVT, and the groups are timed again
set stream [open $out/what_if_rounds.tsv w]
puts $stream "round\tswapped\tslvt_cells\tcells\tgroup\tworst_slack\tfailing_endpoints"
set total_swapped 0
foreach round {1 2 3} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        foreach cell [path_cells $path] {
            dict set names $cell 1
        }
    }
    incr total_swapped [dict size [swap_cells [dict keys $names]]]
    lassign [slvt_count] slvt cells
    foreach {name arguments} $groups {
        set found [time_group $arguments]
        puts $stream "$round\t$total_swapped\t$slvt\t$cells\t$name\t[dict get $found slack]\t[dict size [dict get $found ends]]"
    }
    flush $stream
}

# Bound: every cell outside the clock tree in SLVT, far past the 25% share
set everything {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        lappend everything [$inst getName]
    }
}
incr total_swapped [dict size [swap_cells $everything]]
lassign [slvt_count] slvt cells
foreach {name arguments} $groups {
    set prefix [expr {$name eq "overall" ? "$out/path_all_slvt_overall" : ""}]
    set found [time_group $arguments $prefix]
    puts $stream "all\t$total_swapped\t$slvt\t$cells\t$name\t[dict get $found slack]\t[dict size [dict get $found ends]]"
}
close $stream
puts "GRADE DIAGNOSIS DONE"
