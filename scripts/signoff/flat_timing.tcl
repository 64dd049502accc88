# Flat setup and hold of one mode and corner

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc worst_paths {side count through} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack {*}$through] {
        lappend found [list [ns [$end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    return $found
}

if {[catch {
    source $::env(FLAT_DESIGN_TCL)

    # whole design
    foreach {check side} {setup max hold min} {
        puts "flat: $check over the whole design, [flat_elapsed]"
        set worst [sta::worst_slack_cmd $side]
        set total [sta::total_negative_slack_cmd $side]
        set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1]]
        puts "result ${check}_wns_ns [ns $worst]"
        puts "result ${check}_tns_ns [ns $total]"
        puts "result ${check}_failing $failing"
        foreach path [worst_paths $side 5 {}] {
            puts "result ${check}_path [join $path { }]"
        }
    }

    # paths across the lane boundary
    set boundary [get_pins -of_objects $::flat_lanes]
    foreach {check side} {setup max hold min} {
        puts "flat: $check across the lane boundary, [flat_elapsed]"
        set paths [worst_paths $side 1 [list -through $boundary]]
        if {![llength $paths]} {
            error "flat: no $check path crosses the lane boundary"
        }
        puts "result boundary_${check}_wns_ns [lindex $paths 0 0]"
        puts "result boundary_${check}_path [join [lindex $paths 0] { }]"
    }
    puts "flat: session done"
} message]} {
    puts "flat: error: $message"
    exit 1
}
