# Clock-path slew of one mode and corner

# Record each clock-path limit as the SDC sets it. A limit on a clock without -data_path
# binds its clock paths too.
set ::slew_limits {}
rename set_max_transition slew_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set words [lsearch -all -inline -not -glob $args -*]
    lassign $words value objects
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        foreach object $objects {
            if {[string match *_p_Clock $object]} {
                set name [get_name $object]
                if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
                    dict set ::slew_limits $name $value
                }
            }
        }
    }
    uplevel 1 [list slew_set_max_transition {*}$args]
}

if {[catch {
    source $::env(FLAT_DESIGN_TCL)
    dict for {clock limit} $::slew_limits {
        puts "result limit $clock $limit"
    }

    # every pin of every clock network, by tree: the top's, or the lane's that holds it
    set over 0
    set measured 0
    set worst {}
    # Leaf pins only: OpenSTA crashes on is_clock of a lane's hierarchical pin.
    foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        set tree [lindex [split $name /] 0]
        if {$tree ni $::flat_lane_names} {
            set tree top
        }
        incr measured
        foreach clock [get_property $pin clocks] {
            set clock [get_name $clock]
            set key [list $tree $clock]
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slew $name]
            }
            if {[dict exists $::slew_limits $clock] && $slew > [dict get $::slew_limits $clock]} {
                incr over
                if {$over <= 20} {
                    puts "result over $clock [format %.2f $slew] [dict get $::slew_limits $clock] $name"
                }
            }
        }
    }
    dict for {key entry} $worst {
        puts "result worst [join $key { }] [format %.2f [lindex $entry 0]] [lindex $entry 1]"
    }
    puts "result pins $measured"
    puts "result over_count $over"
    puts "flat: session done"
} message]} {
    puts "flat: error: $message"
    exit 1
}
