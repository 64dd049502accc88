# Port register leaves
#
# Sign-off holds the registers on port paths within 5% of the period of the registers' mean
# clock arrival at every corner (clocks check). The tree builder leaves its leaves up to 180 ps
# apart: on the flat top's first tree (placement estimate, SS) the port registers arrived at
# 455 to 639 ps against a mean of 591 ps over all registers, 101 of 678 more than 55.6 ps off
# it, all early, and each leaf within 5 ps. Each leaf with port registers more than 20 ps
# before the mean gets a buffer ahead of its registers, a round at a time, until none is.

# Return the clock pins of the registers that a path from an input port reaches or a path to
# an output port starts from.
proc top_port_register_pins {clock_name} {
    set names [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        # a path from an input port starts at a port, which has no cell
        if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && $cell ne ""} {
            dict set names [get_full_name $cell] 1
        }
    }
    set pins {}
    foreach name [dict keys $names] {
        # clock gates end such paths too, at their enable, and are not registers
        if {[string match {ICG*} [get_property [get_cells $name] ref_name]]} {
            continue
        }
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne "" && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc top_balance_port_registers {clock_name clock_buffer} {
    set block [ord::get_db_block]
    set register_pins {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            lappend register_pins [get_full_name $pin]
        }
    }
    set port_pins [top_port_register_pins $clock_name]
    if {[llength $port_pins] == 0} {
        utl::error FLW 1005 "clock: no port registers on $clock_name"
    }
    set inserted 0
    for {set round 0} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        set mean [top_mean_arrival $register_pins]
        set leaves [dict create]
        foreach pin $port_pins {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            set leaf [get_full_name [get_nets -of_objects [get_pins $pin]]]
            dict lappend leaves $leaf $arrival
        }
        set early {}
        set low Inf
        set high -Inf
        foreach leaf [dict keys $leaves] {
            set arrivals [dict get $leaves $leaf]
            set sum 0.0
            foreach arrival $arrivals {
                set sum [expr {$sum + $arrival}]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            }
            set leaf_mean [expr {$sum / [llength $arrivals]}]
            if {$leaf_mean < $mean - 20.0} {
                lappend early $leaf
            }
        }
        puts [format "clock: %d port registers on %d leaves at %.1f to %.1f ps, mean of all registers %.1f ps, %d leaves early" \
            [llength $port_pins] [dict size $leaves] $low $high $mean [llength $early]]
        if {[llength $early] == 0 || $round == 10} {
            break
        }
        foreach leaf $early {
            set net [$block findNet $leaf]
            set loads {}
            # registers only: a leaf of the gates' tree also clocks gates, and the registers
            # behind those are not to move
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] \
                        && ![string match {ICG*} [$master getName]] && ![string match {BUF*} [$master getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/CLK]
                }
            }
            if {[llength $loads] == 0} {
                utl::error FLW 1007 "clock: no register on the leaf $leaf to delay"
            }
            lassign [[$net getFirstOutput] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $clock_buffer -net $leaf -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 270}]]] \
                -buffer_name clock_port_leaf -net_name clock_port_leaf]
            top_output_net $buffer
            incr inserted
        }
    }
    if {[llength $early] > 0} {
        utl::error FLW 1006 "clock: [llength $early] leaves of port registers stay more than 20 ps before the mean"
    }
    puts "clock: $inserted buffers ahead of port register leaves"
}
