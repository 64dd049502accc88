# Clock tree completion and timing repair

# Return 1 when the net is reached from root_net through buffers alone.
proc top_ungated {net root_net} {
    while {$net ne $root_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# Return the mean arrival of core_clk at the top's registers and the latest arrival at the
# lanes' registers, in ps at the slow corner. A lane's registers follow its pin by the
# lane's own mean latency.
proc top_clock_arrivals {lane_latency} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure core_clk] name pins means
    set registers [expr {[dict get $means slow] * 1e12}]
    set lanes 0.0
    foreach pin [get_pins u_lane*/core_clk] {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
        set lanes [expr {max($lanes, $arrival * 1e12 + $lane_latency)}]
    }
    return [list $registers $lanes]
}

# Return the name of the net that a new buffer drives, marked as a clock net.
proc top_output_net {buffer} {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
    return [get_full_name $net]
}

set block [ord::get_db_block]
set clock_buffer $::env(CTS_BUF_LIST)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Small gated trees lose their buffers (cts_unbuffer.tcl)
source $::env(VOLUTE_ROOT)/flow/top/cts_unbuffer.tcl

# Move each clock buffer that drives one load and lies more than 50 um off the way from
# its driver to that load to the middle of that way, where no macro is. The tree puts the
# register tree's split buffer over a lane, and legalization then took it to a column
# channel, 336 um out of its way, which delayed every ungated register by 250 ps against
# the gated ones.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend macro_boxes [$blockage getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set output_net [$output getNet]
    set input_net [$input getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set driver [$input_net getFirstOutput]
    if {[llength $loads] != 1 || [llength [$output_net getBTerms]] > 0 || $driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    lassign [$input getAvgXY] found x y
    set detour [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($x - $load_x) + abs($y - $load_y) \
        - abs($load_x - $driver_x) - abs($load_y - $driver_y)}]
    if {$detour < [ord::microns_to_dbu 50.0]} {
        continue
    }
    set middle_x [expr {($driver_x + $load_x) / 2}]
    set middle_y [expr {($driver_y + $load_y) / 2}]
    set free 1
    foreach box $macro_boxes {
        if {$middle_x > [$box xMin] && $middle_x < [$box xMax] && $middle_y > [$box yMin] && $middle_y < [$box yMax]} {
            set free 0
        }
    }
    if {!$free} {
        puts "clock: [$inst getName] left in place, [format %.1f [ord::dbu_to_microns $detour]] um out of its way over a macro"
        continue
    }
    $inst setLocation $middle_x $middle_y
    puts [format "clock: %s moved %.1f um back onto its way, to %.1f %.1f" [$inst getName] \
        [ord::dbu_to_microns $detour] [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
}

# The east tree (cts_pre.tcl, cts_east.tcl) starts at the root net itself: its root buffer,
# held off core_clk while the west was built, goes onto the root net here. The branch that is
# clocked earlier then gets buffers at its root, one at a time, until the two means are within
# 10 ps or the last buffer took it past the other. On top run f0a3039e's placement the east
# stood at 409.4 ps and the west at 371.7 ps at SS; one buffer ahead of the west left them at
# 382.4 and 386.0 ps.
proc top_registers_below {net skip} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] eq $skip} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
                set output [expr {[string match {BUF*} $master] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}
source $::env(VOLUTE_ROOT)/flow/top/cts_ungated.tcl
set east_root [$block findInst clock_east_root]
if {$east_root eq "NULL"} {
    utl::error FLW 1020 "clock: no clock_east_root"
}
set core_root [$block findNet [lindex [lindex $::top_lane_clock_pins 0] 1]]
set east_input [$east_root findITerm A]
if {[$east_input getNet] ne "NULL"} {
    utl::error FLW 1022 "clock: clock_east_root/A is on [[$east_input getNet] getName], expected it held off"
}
$east_input connect $core_root
lassign [$east_root getLocation] east_x east_y
set east_pins [top_registers_below [$block findNet clock_east] ""]
set west_pins [top_registers_below $core_root clock_east_root]
set balanced 0
set previous 0.0
for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set east_mean [top_mean_arrival $east_pins]
    set west_mean [top_mean_arrival $west_pins]
    puts [format "clock: east branch %.1f ps (%d registers), west %.1f ps (%d) at the slow corner" \
        $east_mean [llength $east_pins] $west_mean [llength $west_pins]]
    set difference [expr {$west_mean - $east_mean}]
    if {abs($difference) < 10.0 || ($step > 0 && $difference * $previous < 0 && abs($difference) < 30.0)} {
        set balanced 1
        break
    }
    set previous $difference
    if {$difference > 0} {
        top_output_net [insert_buffer -buffer_cell $clock_buffer -net [$core_root getName] \
            -load_pins [get_pins clock_east_root/A] \
            -location [list [ord::dbu_to_microns $east_x] [ord::dbu_to_microns [expr {$east_y + 540}]]] \
            -buffer_name clock_east_delay -net_name clock_east_delay]
    } else {
        set west_loads {}
        foreach iterm [$core_root getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_east_root"} {
                lappend west_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set port_box [[lindex [[$block findBTerm [$core_root getName]] getBPins] 0] getBBox]
        top_output_net [insert_buffer -buffer_cell $clock_buffer -net [$core_root getName] -load_pins $west_loads \
            -location [list [expr {[ord::dbu_to_microns [$port_box xMin]] - 6.0}] [expr {[ord::dbu_to_microns [$port_box yMin]] - 6.0}]] \
            -buffer_name clock_west_delay -net_name clock_west_delay]
    }
}
if {!$balanced} {
    utl::error FLW 1021 "clock: the east and west branches stay [format %.1f $difference] ps apart"
}
detailed_placement

# Hang each SRAM clock pin on the leaf net of the nearest scan flop whose clock comes
# from the pin's own root net through buffers alone, never through a clock gate.
foreach entry $::top_sram_clock_pins {
    lassign $entry iterm root_name
    set root_net [$block findNet $root_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set leaf_name [$leaf getName]
        if {![dict exists $leaves $leaf_name]} {
            dict set leaves $leaf_name [top_ungated $leaf $root_net]
        }
        if {![dict get $leaves $leaf_name]} {
            continue
        }
        lassign [$clock_pin getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $clock_pin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 953 "clock: no flop on an ungated leaf of $root_name"
    }
    $iterm connect [$best getNet]
    puts [format "clock: %s/clk on %s, %.1f um from %s" [[$iterm getInst] getName] \
        [[$best getNet] getName] [ord::dbu_to_microns $best_distance] [[$best getInst] getName]]
}

# Delay the ungated registers' tree to the gated registers' mean (cts_ungated.tcl).
source $::env(VOLUTE_ROOT)/flow/top/cts_ungated.tcl
top_delay_ungated [$block findNet [lindex [lindex $::top_lane_clock_pins 0] 1]] $clock_buffer

# Give the lanes a trunk of their own from the clock port: a buffer at the port, one in
# the column channel halfway between the lane rows, and one under each row's pins. The
# four pins are then reached alike.
set root_net [$block findNet [lindex [lindex $::top_lane_clock_pins 0] 1]]
foreach entry $::top_lane_clock_pins {
    [lindex $entry 0] connect $root_net
}
estimate_parasitics -placement
set lane_pins [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set pin_xy {}
foreach lane {0 1 2 3} {
    lassign [[[$block findInst u_lane$lane] findITerm core_clk] getAvgXY] found x y
    dict set pin_xy $lane [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set middle_x [expr {([lindex [dict get $pin_xy 0] 0] + [lindex [dict get $pin_xy 1] 0]) / 2.0}]
set upper_y [lindex [dict get $pin_xy 0] 1]
set lower_y [lindex [dict get $pin_xy 2] 1]
set root [insert_buffer -buffer_cell $clock_buffer -net [$root_net getName] -load_pins $lane_pins \
    -location [list [expr {$port_x - 2.0}] [expr {$port_y - 2.0}]] \
    -buffer_name lane_clock_root -net_name lane_clock_trunk]
set middle [insert_buffer -buffer_cell $clock_buffer -net [top_output_net $root] -load_pins $lane_pins \
    -location [list $middle_x [expr {($upper_y + $lower_y) / 2.0}]] \
    -buffer_name lane_clock_middle -net_name lane_clock_middle]
set middle_net [top_output_net $middle]
top_output_net [insert_buffer -buffer_cell $clock_buffer -net $middle_net \
    -load_pins [get_pins {u_lane0/core_clk u_lane1/core_clk}] \
    -location [list $middle_x [expr {$upper_y - 3.0}]] \
    -buffer_name lane_clock_upper -net_name lane_clock_upper]
top_output_net [insert_buffer -buffer_cell $clock_buffer -net $middle_net \
    -load_pins [get_pins {u_lane2/core_clk u_lane3/core_clk}] \
    -location [list $middle_x [expr {$lower_y - 3.0}]] \
    -buffer_name lane_clock_lower -net_name lane_clock_lower]
# Each lane's clock pin loads 15 fF (the lane's views): at the end of a branch of 60 um it
# had 130 ps of slew at SS, so each pin gets a buffer of its own 3 um below it.
foreach lane {0 1 2 3} {
    lassign [dict get $pin_xy $lane] x y
    set pin [get_pins u_lane$lane/core_clk]
    top_output_net [insert_buffer -buffer_cell $clock_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list $x [expr {$y - 3.0}]] \
        -buffer_name lane_clock_pin -net_name lane_clock_pin]
}
detailed_placement

# Clock pins over the slew limit get buffers (cts_slew.tcl), ahead of the balance below.
source $::env(VOLUTE_ROOT)/flow/top/cts_slew.tcl
top_repair_clock_slew $clock_buffer "trees built"

# Balance the two trees at the slow corner. The top's tree gets a root buffer of its own
# beside the lanes' trunk. Whichever of the top's registers and the lanes' registers is
# clocked earlier then gets buffers at its root, one at a time, until the two are within
# 10 ps, or until the last buffer took the earlier tree past the other one: the two are then
# within one buffer's delay (about 22 ps), and more buffers would only swap them. On top run
# f0a3039e they stood 11.1 ps apart, and buffers put alternately on either side left them
# 11.9 and 11.1 ps apart for 24 rounds. The lanes' own mean latency comes from their views' run.
set lane_latency [expr {[info exists ::env(TOP_LANE_CLOCK_LATENCY)] ? $::env(TOP_LANE_CLOCK_LATENCY) : ""}]
if {![string is double -strict $lane_latency] || $lane_latency <= 0} {
    utl::error FLW 955 "clock: no lane register latency (TOP_LANE_CLOCK_LATENCY '$lane_latency'), see latency.txt in the lane views"
}
set register_loads {}
foreach iterm [$root_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ne [get_full_name $root]} {
        lappend register_loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
}
set register_root [insert_buffer -buffer_cell $clock_buffer -net [$root_net getName] \
    -load_pins $register_loads -location [list [expr {$port_x - 4.0}] [expr {$port_y - 4.0}]] \
    -buffer_name clock_register_root -net_name clock_register_root]
top_output_net $register_root
set register_root [get_pins -of_objects $register_root -filter "direction == input"]
set balanced 0
set previous 0.0
for {set step 0} {$step < 24} {incr step} {
    lassign [top_clock_arrivals $lane_latency] registers lanes
    puts [format "clock: registers %.1f ps, lanes %.1f ps at the slow corner" $registers $lanes]
    set difference [expr {$registers - $lanes}]
    if {abs($difference) < 10.0 || ($step > 0 && $difference * $previous < 0 && abs($difference) < 30.0)} {
        set balanced 1
        break
    }
    set previous $difference
    set load [expr {$difference > 0 ? [get_pins -of_objects $root -filter "direction == input"] : $register_root}]
    top_output_net [insert_buffer -buffer_cell $clock_buffer \
        -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
        -location [list [expr {$port_x - 4.0}] [expr {$port_y - 4.0}]] \
        -buffer_name clock_balance -net_name clock_balance]
}
if {!$balanced} {
    utl::error FLW 954 "clock: the trees stay [format %.1f $difference] ps apart"
}

# Bring the port registers' leaves to the registers' mean (cts_ports.tcl).
source $::env(VOLUTE_ROOT)/flow/top/cts_ports.tcl
top_balance_port_registers core_clk $clock_buffer
detailed_placement
top_repair_clock_slew $clock_buffer "port leaves balanced"

# Clock the clamp enable register earlier (cts_clamp.tcl).
source $::env(VOLUTE_ROOT)/flow/top/cts_clamp.tcl
top_advance_clamp_clock $clock_buffer
detailed_placement

# Chain the scan flops again in the order of their leaves.
estimate_parasitics -placement
source $::env(VOLUTE_ROOT)/flow/top/scan_order.tcl

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival, then repair setup and hold and legalize.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
# TOP_CTS_REPAIR = 0 leaves the repair out, to judge a tree on its own at global routing.
if {![info exists ::env(TOP_CTS_REPAIR)] || $::env(TOP_CTS_REPAIR)} {
    repair_timing_helper -setup
    repair_timing_helper -hold
} else {
    puts "clock: repair after the tree left out (TOP_CTS_REPAIR = 0)"
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
