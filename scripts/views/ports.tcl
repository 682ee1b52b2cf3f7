# Ports sampled for the port timing table, by interface and mode, and their figures in picoseconds

set port_samples {
    crossbar      func    xbar_req_valid
    crossbar      func    xbar_req_data[95]
    crossbar      func    xbar_snoop_ready
    crossbar      func    xbar_req_ready
    crossbar      func    xbar_snoop_data[47]
    memory        func    mc_grant_ready
    memory        func    mc_grant_valid
    memory        func    mc_grant_data[0]
    ahb           func    ahb_hsel
    ahb           func    ahb_haddr[11]
    ahb           func    ahb_hwdata[0]
    ahb           func    ahb_hreadyout
    ahb           func    ahb_hrdata[31]
    pass-through  func    neighbor_wdata_in[0]
    pass-through  func    neighbor_wdata_in[287]
    pass-through  func    neighbor_wdata_out[0]
    pass-through  func    neighbor_wdata_out[287]
    tap           func    tap_tms
    tap           func    tap_tdi
    tap           func    tap_tdo
    tap           func    tap_tdo_enable
    scan          shift   scan_in[0]
    scan          shift   scan_in[15]
    scan          shift   scan_out[0]
    scan          shift   scan_out[15]
    crossbar      capture xbar_req_valid
    crossbar      capture xbar_req_ready
}

# The time of the clock edge that launches a path, from its start
proc launch_edge_time {start} {
    if {![regexp { (\S+) ([\^v]) clk_src } [$start tag] -> name mark]} {
        error "ports: no launching clock in the tag [$start tag]"
    }
    set clock [sta::find_clock $name]
    return [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]
}

# {check clock picoseconds} for each check at a port. An input gets its setup and hold time as the model defines
# them: the path delay to the register less the capture clock's latency, plus the register's own setup (or the
# reverse for hold). An output gets its latest and earliest arrival after the launching clock edge.
proc port_figures {name} {
    set port [get_ports $name]
    set figures {}
    if {[get_property $port direction] eq "input"} {
        foreach {check delay} {setup max hold min} {
            # the worst path that ends at a register's check, not at an output
            set end ""
            foreach candidate [find_timing_paths -from $port -path_delay $delay -group_path_count 10] {
                if {[$candidate is_check]} {
                    set end $candidate
                    break
                }
            }
            if {$end eq ""} {
                lappend figures [list $check - -]
                continue
            }
            set start [[$end path] start_path]
            set through [expr {[$end data_arrival_time] - [$start arrival]}]
            set latency [$end target_clk_delay]
            if {$check eq "setup"} {
                set value [expr {$through - $latency + [$end margin]}]
            } else {
                set value [expr {$latency - $through + [$end margin]}]
            }
            lappend figures [list $check [sta::get_name [$end target_clk]] [format %.1f [expr {$value * 1e12}]]]
        }
    } else {
        # Every path that a clock launches inside the block. An input's path through to the output (a reset pin in
        # test mode) is left out, and so is an unclocked one.
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach {check delay} {latest max earliest min} {
            set best ""
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $delay]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp { (\S+) [\^v] clk_src } [$path tag] -> clock]
                        || [[[$path start_path] pin] is_top_level_port]} {
                        continue
                    }
                    set value [expr {([$path arrival] - [launch_edge_time $path]) * 1e12}]
                    if {$best eq "" || ($delay eq "max" ? $value > [lindex $best 1] : $value < [lindex $best 1])} {
                        set best [list $clock $value]
                    }
                }
                $paths finish
            }
            if {$best eq ""} {
                lappend figures [list $check - -]
            } else {
                lappend figures [list $check [lindex $best 0] [format %.1f [lindex $best 1]]]
            }
        }
    }
    return $figures
}
