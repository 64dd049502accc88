# Clock insertion delay and skew of one corner

proc ps {value} {
    format %.2f $value
}

# late arrival of the rising edge at a clock pin, in ps
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc level_of {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::flat_lane_names} {
        return $first
    }
    return top
}

proc clock_pin_of {pin} {
    if {[catch {get_property $pin is_port} port] || $port} {
        return ""
    }
    set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $found] != 1} {
        return ""
    }
    return $found
}

proc spread {name values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts "result $name [llength $values] [ps [lindex $sorted 0]] [ps $mean] [ps [lindex $sorted end]]"
}

if {[catch {
    source $::env(FLAT_DESIGN_TCL)

    # insertion delay at the registers and SRAMs of each level, from the clock's port
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        set name [get_full_name $pin]
        foreach clock [get_property $pin clocks] {
            dict lappend latencies [list [level_of $name] [get_name $clock] registers] [arrival $pin]
        }
    }
    foreach sram [get_cells -hierarchical -filter "is_memory == 1" *] {
        foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] {
            foreach clock [get_property $pin clocks] {
                dict lappend latencies [list [level_of [get_full_name $pin]] [get_name $clock] srams] [arrival $pin]
            }
        }
    }
    if {![dict size $latencies]} {
        error "no register reached by a clock"
    }
    dict for {key values} $latencies {
        spread "latency [join $key { }]" $values
    }

    # Read the arrival at each lane's clock pin from the first cells behind it, since OpenSTA
    # crashes on the clock properties of a hierarchical pin.
    foreach lane $::flat_lane_names {
        set entries {}
        foreach pin [get_pins -of_objects [get_nets $lane/$::env(FLAT_LANE_CLOCK)]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend entries $pin
            }
        }
        if {![llength $entries]} {
            error "no cell behind $lane/$::env(FLAT_LANE_CLOCK)"
        }
        set first [lindex [lsort -real [lmap pin $entries {arrival $pin}]] 0]
        foreach clock [get_property [lindex $entries 0] clocks] {
            puts "result pin $lane [get_name $clock] [ps $first] $lane/$::env(FLAT_LANE_CLOCK)"
        }
    }

    # Skew across the boundary: for each path through a lane's pins, the capture register's
    # arrival less the launch register's, in each direction.
    foreach lane $::flat_lane_names {
        foreach direction {input output} {
            set boundary [get_pins -of_objects [get_cells $lane] -filter "direction == $direction"]
            # Take the pins off the path ends before reading any arrival, since a property query
            # can update the search and leave the path ends dangling.
            set pairs {}
            foreach end [find_timing_paths -path_delay max -through $boundary -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {[get_property $end startpoint_clock] ne [get_property $end endpoint_clock]} {
                    continue
                }
                lappend pairs [list [get_property $end startpoint] [get_property $end endpoint]]
            }
            set skews {}
            set launches {}
            set captures {}
            foreach pair $pairs {
                set launch [clock_pin_of [lindex $pair 0]]
                set capture [clock_pin_of [lindex $pair 1]]
                if {$launch eq "" || $capture eq ""} {
                    continue
                }
                lappend launches [arrival $launch]
                lappend captures [arrival $capture]
                lappend skews [expr {[arrival $capture] - [arrival $launch]}]
            }
            if {![llength $skews]} {
                error "no register-to-register path through the ${direction}s of $lane"
            }
            spread "boundary $lane $direction launch" $launches
            spread "boundary $lane $direction capture" $captures
            spread "boundary $lane $direction skew" $skews
        }
    }
    puts "flat: session done"
} message]} {
    puts "flat: error: $message"
    exit 1
}
