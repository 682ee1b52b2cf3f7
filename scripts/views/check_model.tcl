# Read-back of one timing model and its companion for hold: a wrapper that instantiates the block, timed through the
# models alone

source [file join [file dirname [info script]] ports.tcl]
set failures 0
proc judge {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# The model for the latest arrivals and setup, its companion for the earliest arrivals and hold
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_EARLY)
read_verilog $::env(VIEWS_WRAPPER)
link_design grimma_op_wrapper
set block [get_cells u_block]
set models [lmap cell [get_lib_cells */grimma_op] {get_full_name $cell}]
judge "[file tail $::env(VIEWS_MODEL)] link" [expr {[get_property $block ref_name] eq "grimma_op" && [llength $models] == 2}] \
    "the wrapper links u_block to grimma_op of [join $models { and }]"

# The mode's clocks at the wrapper's ports and every budget at zero, so that each figure is the model's own. The
# clocks are propagated, as after the chip's tree: the timer then adds each clock pin's insertion delay, which it
# takes off the model's clock-to-output arcs. The load is the one that the mode's constraints put on the outputs.
set stream [open $::env(VIEWS_SDC)]
set constraints [read $stream]
close $stream
set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $constraints]
foreach {line name period source} $clocks {
    create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
regexp -line {^set_load -pin_load (\S+) } $constraints -> load
set_load $load [all_outputs]

# Each port's budget goes on the clock that the model relates it to
proc related_clock {port} {
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        if {[llength [get_timing_edges -from [get_pins u_block/$source] -to [get_pins u_block/$port]]]} {
            return $clock
        }
    }
    return ""
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set clock [related_clock [get_full_name $port]]
    if {$clock eq ""} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Each clock pin carries the insertion delay of its tree
set stream [open $::env(VIEWS_MODEL)]
set library [read $stream]
close $stream
foreach {line name period source} $clocks {
    set from [string first "pin(\"$source\")" $library]
    set to [string first "pin(" $library [expr {$from + 1}]]
    set body [string range $library $from $to]
    judge "$source insertion delay" [expr {$from >= 0 && [string match *min_clock_tree_path* $body] \
        && [string match *max_clock_tree_path* $body]}] "min and max clock tree paths on the model's clock pin"
}

# Ports that the model gives no arc, such as pins that the mode holds by case analysis
set bare {}
set pins [regexp -all -inline -indices {\mpin\("[^"]+"\)} $library]
foreach at $pins next [lrange $pins 1 end] {
    set name [string range $library [expr {[lindex $at 0] + 5}] [expr {[lindex $at 1] - 2}]]
    set end [expr {$next eq "" ? [string length $library] : [lindex $next 0]}]
    if {[string first "timing()" [string range $library [lindex $at 1] $end]] < 0} {
        lappend bare $name
    }
}
puts "NOTE [llength $bare] of [llength $pins] ports without an arc: [join [lrange $bare 0 39] { }][expr {[llength $bare] > 40 ? " ..." : ""}]"

# Every sampled port of the mode is timed through the model as generated
set mode $::env(VIEWS_MODE)
set sampled {}
foreach {interface sample_mode port} $port_samples {
    if {$sample_mode eq $mode} {
        lappend sampled $port
    }
}
set plain {}
foreach port $sampled {
    dict set plain $port [port_figures $port]
}
report_checks -path_delay min_max -group_path_count 3 -digits 1

# Then again with the block's own on-chip variation derates, taken from the mode's constraints, as the chip's ordinary
# derate. Without -cell_check that changes cell and net delays but no setup or hold table, so the inputs must read
# the same as before, with the derates already folded in.
set early ""
set late ""
regexp -line {^set_timing_derate -early (\S+)$} $constraints -> early
regexp -line {^set_timing_derate -late (\S+)$} $constraints -> late
judge "derates" [expr {$early ne "" && $late ne ""}] \
    "early [expr {$early eq "" ? "missing" : $early}], late [expr {$late eq "" ? "missing" : $late}] in the constraints"
set stream [open $::env(VIEWS_MODEL_TIMING) w]
if {$early ne "" && $late ne ""} {
    set_timing_derate -early $early
    set_timing_derate -late $late
    foreach port $sampled {
        set figures [dict get $plain $port]
        set derated [port_figures $port]
        foreach figure $figures other $derated {
            puts $stream [list $port {*}$figure [lindex $other 2]]
        }
        set timed [llength [lsearch -all -not -index 2 [concat $figures $derated] -]]
        judge "$port through the model" [expr {$timed == 2 * [llength $figures]}] \
            [join [lmap figure $figures other $derated {concat $figure "([lindex $other 2] derated)"}] ", "]
    }
}
close $stream
judge "sampled ports" [expr {[llength $sampled] > 0}] "[llength $sampled] ports of mode $mode"
puts [expr {$failures ? "MODEL CHECK FAIL" : "MODEL CHECK PASS"}]
