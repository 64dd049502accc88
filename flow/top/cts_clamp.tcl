# Earlier clock for the clamp enable register
#
# u_power.clamp_open drives every lane's clamp gates, and a lane's clamped outputs reach the
# clock gates of u_ingest's port queue, which hang on the east tree near its root and are
# clocked some 280 ps before the ungated registers. On a trial top of commit baa3d21, placed on
# the views of lane run 179ae00e, the path from clamp_open through lane 0's clamp to
# u_ingest.u_queue.g_port[1].u_stage_gate missed by 91.5 ps after the tree (852 ps from the
# register, most of it the clamp net's spread over the die and lane 0's link back to the band),
# and by 56.2 ps after the flow's setup repair, while the register's own input had 550 ps to
# spare and the worst hold path from it 80.5 ps at FF. Here the register gets a clock buffer of
# its own beside it, fed from the nearest net up its tree that is at least
# TOP_CLAMP_ADVANCE_PS plus a buffer's allowance earlier, so that it is clocked about that much
# before the other ungated registers. The hold repair that follows takes up what this costs at
# the clamp's near loads.
#
# With 150 ps asked, top run 43a5415e on the views of lane run 179ae00e clocked the register
# 187.3 ps before its leaf, and its repair on the global routes left 19 of the port queue's clock
# gates at -121.4 ps, on the path through an upper lane's in_ready clamp (runs/top_routing.rst).
# With 280 ps asked on the same placement, the register was clocked 284.1 ps before its leaf,
# 96.8 ps earlier, and the tree met (+3.01 ps setup, +10.01 ps hold at FF, 2,531 hold buffers
# against 1,853), so 280 ps is the default.

proc top_clamp_arrival {pin} {
    estimate_parasitics -placement
    # the measure brings the arrivals up to date; a vertex alone reads none before it
    ::clock_arrival::measure core_clk
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e12}]
}

proc top_advance_clamp_clock {clock_buffer} {
    set block [ord::get_db_block]
    set advance [expr {[info exists ::env(TOP_CLAMP_ADVANCE_PS)] ? $::env(TOP_CLAMP_ADVANCE_PS) : 280.0}]
    # the buffer's own delay and its input wire, allowed for in choosing the net
    set allowance 50.0
    set found {}
    foreach inst [$block getInsts] {
        if {[string match u_power.clamp_open* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1040 "clamp clock: [llength $found] registers match u_power.clamp_open*, expected 1"
    }
    set register [lindex $found 0]
    set clock_iterm [$register findITerm CLK]
    set clock_pin [get_pins [$register getName]/CLK]
    set before [top_clamp_arrival $clock_pin]

    # up the tree through buffers, to the latest net whose driver's output is early enough
    set chosen NULL
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            break
        }
        set output [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
        set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] core_clk slow] * 1e12}]
        if {$arrival <= $before - $advance - $allowance} {
            set chosen $net
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {$chosen eq "NULL"} {
        utl::error FLW 1041 [format "clamp clock: no buffered net up the tree of %s is %.0f ps before its %.1f ps" \
            [$register getName] [expr {$advance + $allowance}] $before]
    }

    set master [[ord::get_db] findMaster $clock_buffer]
    set buffer [odb::dbInst_create $block $master clamp_clock_buffer]
    set leaf [odb::dbNet_create $block clamp_clock_net]
    $leaf setSigType CLOCK
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $chosen
    global_connect
    set after [top_clamp_arrival $clock_pin]
    puts [format "clamp clock: %s clocked at %.1f ps, %.1f ps before the %.1f ps of its leaf, from net %s" \
        [$register getName] $after [expr {$before - $after}] $before [$chosen getName]]
    if {$after > $before - 0.5 * $advance} {
        utl::error FLW 1042 [format "clamp clock: %s advanced by %.1f ps only, against %.0f ps asked" \
            [$register getName] [expr {$before - $after}] $advance]
    }
}
