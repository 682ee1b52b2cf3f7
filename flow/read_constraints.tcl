# The layout's constraints

# Every query is watched while the flow SDC runs, so that a constraint that names nothing stops the flow instead of
# falling away with a warning
set ::constraint_misses {}
set ::constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $::constraint_queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::constraint_misses "QUERY $args"
        }
        return $found
    }]
}

set status [catch {source $::env(FLOW_CONSTRAINTS)} message]

foreach query $::constraint_queries {
    rename ::$query {}
    rename ::watched_$query ::$query
}
if {$status} {
    error "constraints: $message"
}
if {[llength $::constraint_misses] > 0} {
    foreach miss $::constraint_misses {
        puts "constraints: matches nothing: $miss"
    }
    error "constraints: [llength $::constraint_misses] queries in $::env(FLOW_CONSTRAINTS) match nothing"
}
puts "constraints: every query in $::env(FLOW_CONSTRAINTS) matches"
