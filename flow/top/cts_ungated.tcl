# Delay of the ungated registers' tree
#
# The tree builder balances the registers that no clock gate drives against the gates'
# clock pins, so each register behind a gate arrives later by the gate's delay and the
# gate's own subtree. On the tree of top run 1fc4f302 (placement estimate, SS) the ungated
# registers, among them all port registers of u_ingest and u_power, arrived at 365 to 550 ps
# and the gated ones at 575 to 716 ps; sign-off's port skew item measured the ingest port
# registers 115 ps before the mean, against 5% of the period. Here the ungated registers'
# tree gets buffers where it leaves the gates' tree, one at a time at every such point,
# until the two means are within 15 ps.

# Return the clock net above this one: the input net of its driving buffer, or of the
# clock gate that drives it, with a flag for the gate; an empty list at a net without such
# a driver.
proc top_clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master]} {
        set input [$inst findITerm A]
        set gate 0
    } elseif {[string match {ICG*} $master]} {
        set input [$inst findITerm CLK]
        set gate 1
    } else {
        return {}
    }
    set parent [$input getNet]
    if {$parent eq "NULL"} {
        return {}
    }
    return [list $parent $gate]
}

# Return the nets from this one up to root_net and whether a clock gate lies on the way,
# or an empty list when the way does not reach root_net.
proc top_clock_way {net root_net} {
    set nets [list $net]
    set gated 0
    while {$net ne $root_net} {
        set step [top_clock_parent $net]
        if {$step eq {}} {
            return {}
        }
        lassign $step net gate
        set gated [expr {$gated || $gate}]
        lappend nets $net
        if {[llength $nets] > 64} {
            return {}
        }
    }
    return [list $nets $gated]
}

# Return the mean slow arrival in ps of a list of clock pins.
proc top_mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 1002 "clock: no arrival at the registers' clock pins"
    }
    return [expr {$sum / $count}]
}

proc top_delay_ungated {root_net clock_buffer} {
    set block [ord::get_db_block]
    # Sort the registers of root_net's clock by the way to their clock pin.
    set ways [dict create]
    set ungated_pins {}
    set gated_pins {}
    set ungated_ways {}
    set gated_nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {ICG*} [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set leaf [$clock_pin getNet]
        set leaf_name [$leaf getName]
        if {![dict exists $ways $leaf_name]} {
            dict set ways $leaf_name [top_clock_way $leaf $root_net]
        }
        set way [dict get $ways $leaf_name]
        if {$way eq {}} {
            continue
        }
        lassign $way nets gated
        if {$gated} {
            lappend gated_pins "[$inst getName]/CLK"
            foreach net $nets {
                dict set gated_nets [$net getName] 1
            }
        } else {
            lappend ungated_pins "[$inst getName]/CLK"
            lappend ungated_ways [list $clock_pin $nets]
        }
    }
    if {[llength $ungated_pins] == 0 || [llength $gated_pins] == 0} {
        utl::error FLW 1003 "clock: [llength $ungated_pins] ungated and [llength $gated_pins] gated registers on [$root_net getName]"
    }

    # Each ungated way leaves the gates' tree at the first net from the root that no gated
    # way uses: the delay goes in before that net's driver. A way that never leaves it (a
    # register on a net with gates) gets the delay in before its own clock pin.
    set points [dict create]
    foreach entry $ungated_ways {
        lassign $entry clock_pin nets
        set load ""
        foreach net [lreverse $nets] {
            if {![dict exists $gated_nets [$net getName]]} {
                set driver [$net getFirstOutput]
                set load [list [[$driver getInst] getName] A]
                break
            }
        }
        if {$load eq ""} {
            set load [list [[$clock_pin getInst] getName] CLK]
        }
        dict set points $load 1
    }
    set points [dict keys $points]
    puts "clock: [llength $ungated_pins] ungated and [llength $gated_pins] gated registers,\
        [llength $points] points where the ungated tree leaves the gates' tree"

    set difference 0.0
    for {set step 0} {$step <= 12} {incr step} {
        estimate_parasitics -placement
        set ungated [top_mean_arrival $ungated_pins]
        set gated [top_mean_arrival $gated_pins]
        set difference [expr {$gated - $ungated}]
        puts [format "clock: ungated registers %.1f ps, gated %.1f ps at the slow corner" $ungated $gated]
        if {$difference < 15.0 || $step == 12} {
            break
        }
        foreach load $points {
            lassign $load inst_name pin_name
            set pin [get_pins $inst_name/$pin_name]
            lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $clock_buffer \
                -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 270}]]] \
                -buffer_name clock_ungated -net_name clock_ungated]
            top_output_net $buffer
        }
    }
    if {$difference >= 15.0} {
        utl::error FLW 1004 "clock: the ungated registers stay [format %.1f $difference] ps before the gated ones"
    }
}
