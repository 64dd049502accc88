# Clock tree completion

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Reorder the scan chains by leaf before any hold repair.
source $::env(LANE_FLOW_DIR)/scan_order.tcl

# Follow a clock net back to core_clk, through buffers only.
proc lane_ungated {net clock_net} {
    while {$net ne $clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}

# flops on ungated leaves
set leaves {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {![dict exists $leaves [$leaf getName]]} {
        dict set leaves [$leaf getName] [lane_ungated $leaf $clock_net]
    }
    if {[dict get $leaves [$leaf getName]]} {
        lappend flops $clock_pin
    }
}

# Give each SRAM a clock buffer of its own at its clock pins, fed from the branch that
# clocks the nearest ungated flop. Hung on a leaf net, the SRAMs were clocked 40 to 80 ps
# after the flops at the fast corner, from the long branch and the pins' load, and every
# SRAM input needed that much more hold delay.
set macros {}
foreach iterm $::lane_sram_clock_pins {
    dict lappend macros [[$iterm getInst] getName] $iterm
}
set feeds {}
set index 0
dict for {name clock_pins} $macros {
    set macro [$block findInst $name]
    lassign [[lindex $clock_pins 0] getAvgXY] found x y
    set best {}
    set best_distance Inf
    foreach clock_pin $flops {
        lassign [$clock_pin getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $clock_pin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "Lane clock: no flop on an ungated clock net."
    }

    # the branch from that flop's leaf up to the root, nearest first
    set branch {}
    set net [$best getNet]
    set leaf_buffer [[$net getFirstOutput] getInst]
    while {$net ne $clock_net} {
        set driver [[$net getFirstOutput] getInst]
        set net [[$driver findITerm A] getNet]
        lappend branch $net
    }

    # Name the buffer apart from its net: Icarus rejects an instance and a net of one name.
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] lane_sram_clock_buffer_$index]
    set output [odb::dbNet_create $block lane_sram_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $branch 0]
    [$buffer findITerm Y] connect $output
    foreach iterm $clock_pins {
        $iterm connect $output
    }
    dict set feeds $name [list $buffer $branch 0 [lindex $clock_pins 0]]

    # Put the buffer beyond the halo on the pin side. Detailed placement legalizes it.
    set box [$macro getBBox]
    set width [[$buffer getMaster] getWidth]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMax] + $halo + $width}]
    } else {
        set buffer_x [expr {[$box xMin] - $halo - 2 * $width}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# Feed each SRAM buffer from higher up the branch while the SRAM is clocked after the flops'
# mean early arrival at the fast corner, and keep whichever of the last two levels comes
# nearer to it.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
}
set target [expr {$sum / $count}]
proc lane_sram_arrival {iterm} {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
            return [get_property $pin arrival_min_rise]
        }
    }
    utl::error FLW 942 "Lane clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}
set settled {}
while {[dict size $settled] < [dict size $feeds]} {
    dict for {name feed} $feeds {
        if {[dict exists $settled $name]} continue
        lassign $feed buffer branch level clock_pin previous
        set arrival [lane_sram_arrival $clock_pin]
        if {$previous ne "" && abs($previous - $target) < abs($arrival - $target)} {
            incr level -1
            set arrival $previous
            dict set settled $name 1
        } elseif {$arrival > $target && $level + 1 < [llength $branch]} {
            incr level
            set previous $arrival
        } else {
            dict set settled $name 1
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $branch $level]
        dict set feeds $name [list $buffer $branch $level $clock_pin $previous]
        if {[dict exists $settled $name]} {
            puts [format "Lane clock: %s from %s, %d levels above its nearest flop's leaf, at %.1f ps against the flops' mean %.1f ps" \
                $name [[lindex $branch $level] getName] [expr {$level + 1}] $arrival $target]
        }
    }
    estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets count from the built tree.
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# repair setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
