# Clock-pin slew
#
# Sign-off holds every clock pin to 60 ps of slew at typical, and the tree is built to meet
# that at the slow corner. On the tree of top run f0a3039e rebuilt on the lane's tree views
# (placement estimate with the clock wires on M5, SS), once the clock gates had been sized
# (cts_unbuffer.tcl), six pins were still over: the lanes' clock pins (15 fF each, 130 ps at the
# end of the lane trunk's 60 um branches) and a register and an SRAM that lay 50 um and more
# from their leaf buffer (186 and 147 ps). Here each clock pin over TOP_CLOCK_SLEW_PS at the
# slow corner gets a buffer at the centre of the pins over the limit within 15 um of it on
# its net, a round at a time, for at most four rounds, and a fifth reading counts what is left.
# Pins and nets are kept as objects, since their names hold brackets that a pattern would
# read as a character class.

proc top_clock_slew_over {limit} {
    set over [dict create]
    foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            dict lappend over [get_nets -of_objects $pin] [list $pin $slew]
        }
    }
    return $over
}

proc top_repair_clock_slew {clock_buffer label} {
    set limit [expr {[info exists ::env(TOP_CLOCK_SLEW_PS)] ? $::env(TOP_CLOCK_SLEW_PS) : 50.0}]
    set block [ord::get_db_block]
    set reach [expr {15.0 * [$block getDbUnitsPerMicron]}]
    set inserted 0
    for {set round 0} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set over [top_clock_slew_over $limit]
        set count 0
        dict for {net pins} $over {
            incr count [llength $pins]
        }
        puts [format "clock slew (%s): %d clock pins on %d nets over %.0f ps at the slow corner" \
            $label $count [dict size $over] $limit]
        if {$count == 0 || $round == 4} {
            break
        }
        dict for {net pins} $over {
            # the pins' places, then groups of the pins within reach of a group's first pin
            set places {}
            foreach entry $pins {
                set pin [lindex $entry 0]
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} {
                    utl::error FLW 1033 "clock slew ($label): [get_full_name $pin] is no instance pin"
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend places [list $pin $x $y]
            }
            set places [lsort -real -index 1 $places]
            while {[llength $places] > 0} {
                lassign [lindex $places 0] first fx fy
                set group {}
                set rest {}
                set sx 0.0
                set sy 0.0
                foreach place $places {
                    lassign $place pin x y
                    if {abs($x - $fx) + abs($y - $fy) <= $reach} {
                        lappend group $pin
                        set sx [expr {$sx + $x}]
                        set sy [expr {$sy + $y}]
                    } else {
                        lappend rest $place
                    }
                }
                set places $rest
                set n [llength $group]
                top_output_net [insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $group \
                    -location [list [ord::dbu_to_microns [expr {round($sx / $n)}]] [ord::dbu_to_microns [expr {round($sy / $n)}]]] \
                    -buffer_name clock_slew -net_name clock_slew]
                incr inserted
            }
        }
        detailed_placement
    }
    if {$count > 0} {
        utl::warn FLW 1032 "clock slew ($label): $count clock pins stay over $limit ps at the slow corner"
    }
    puts "clock slew ($label): $inserted buffers inserted"
}
