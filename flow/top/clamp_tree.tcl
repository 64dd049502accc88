# Clamp enable tree
#
# u_power.clamp_open (with scan_mode) enables the 604 clamp gates of the four lanes, which
# clamps.tcl puts in two rows under the lanes' pins. Timing-driven global placement and the
# repairs buffered that net as chains: on a trial top of run 43a5415e the enable reached lane
# 0's gates through nine buffers, 1,024 ps after the register's clock pin at SS on the global
# routes, and the lanes' beats then missed setup at u_merge's beat registers by 238 ps before
# the repair (runs/top_routing.rst). Here every buffer of that net is taken out, and the net
# is built again as a tree: one buffer for each group of up to CLAMP_GROUP gates, placed at
# the group's centre a row below it, and one buffer for each lane that drives its groups'
# buffers from the middle of the lane's row. The repair that follows buffers the long nets
# from the root to the four lane buffers.

set block [ord::get_db_block]
set clamp_group 20
set clamp_leaf_cell BUFx12f_ASAP7_75t_R
set clamp_lane_cell BUFx16f_ASAP7_75t_R
foreach cell [list $clamp_leaf_cell $clamp_lane_cell] {
    if {[get_lib_cells */$cell] eq ""} {
        utl::error FLW 1050 "clamp tree: no cell $cell"
    }
}

# The clamp gates' enable pins, lane by lane
array unset clamp_enable
set clamp_nets {}
foreach lane {0 1 2 3} {
    set clamp_enable($lane) {}
    set prefix "g_lane\\\[$lane\\\].u_clamp.g_low\\\["
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        set enable [$inst findITerm B]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
            utl::error FLW 1051 "clamp tree: [$inst getName] has no enable net"
        }
        lappend clamp_enable($lane) $enable
        if {[lsearch -exact $clamp_nets [$enable getNet]] < 0} {
            lappend clamp_nets [$enable getNet]
        }
    }
    if {[llength $clamp_enable($lane)] == 0} {
        utl::error FLW 1052 "clamp tree: no clamp gate of u_lane$lane"
    }
}

# The root: the first driver, back from the gates, that is not a buffer
proc clamp_tree_root {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL"} {
        utl::error FLW 1053 "clamp tree: no driver behind the clamp enable net [$net getName]"
    }
    return $net
}
set root_net [clamp_tree_root [lindex $clamp_nets 0]]
foreach net $clamp_nets {
    if {[clamp_tree_root $net] ne $root_net} {
        utl::error FLW 1054 "clamp tree: the clamp gates' enables have more than one root ([$root_net getName], [[clamp_tree_root $net] getName])"
    }
}

# Take every buffer out of the root net's fanout, its loads moved onto the root net
set removed 0
while {1} {
    set found ""
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set found $inst
            break
        }
    }
    if {$found eq ""} {
        break
    }
    set output [[$found findITerm Y] getNet]
    odb::dbInst_destroy $found
    incr removed
    if {$output ne "NULL"} {
        if {[llength [$output getBTerms]] > 0} {
            utl::error FLW 1055 "clamp tree: buffer output net [$output getName] reaches a port"
        }
        foreach load [$output getITerms] {
            $load disconnect
            $load connect $root_net
        }
        odb::dbNet_destroy $output
    }
}
foreach lane {0 1 2 3} {
    foreach enable $clamp_enable($lane) {
        if {[$enable getNet] ne $root_net} {
            utl::error FLW 1056 "clamp tree: [[$enable getInst] getName]/B is not on the root net after unbuffering"
        }
    }
}

# One buffer for each group of gates, in order along the row, and one for each lane
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set leaves 0
foreach lane {0 1 2 3} {
    set places {}
    foreach enable $clamp_enable($lane) {
        lassign [[$enable getInst] getLocation] x y
        lappend places [list $enable $x $y]
    }
    set places [lsort -integer -index 1 $places]
    set count [llength $places]
    set groups [expr {($count + $clamp_group - 1) / $clamp_group}]
    set lane_pins {}
    set lane_sx 0.0
    set lane_sy 0.0
    for {set g 0} {$g < $groups} {incr g} {
        set first [expr {($g * $count) / $groups}]
        set last [expr {(($g + 1) * $count) / $groups - 1}]
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach place [lrange $places $first $last] {
            lassign $place enable x y
            set inst [$enable getInst]
            lappend pins [get_pins "[$inst getName]/B"]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $pins]
        set bx [expr {round($sx / $n)}]
        set by [expr {round($sy / $n) - $row_height}]
        set buffer [insert_buffer -buffer_cell $clamp_leaf_cell -net [$root_net getName] -load_pins $pins \
            -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
            -buffer_name clamp_enable_leaf -net_name clamp_enable_leaf]
        lappend lane_pins [get_pins -of_objects $buffer -filter "direction == input"]
        set lane_sx [expr {$lane_sx + $bx}]
        set lane_sy [expr {$lane_sy + $by}]
        incr leaves
    }
    set lx [expr {round($lane_sx / $groups)}]
    set ly [expr {round($lane_sy / $groups) - $row_height}]
    insert_buffer -buffer_cell $clamp_lane_cell -net [$root_net getName] -load_pins $lane_pins \
        -location [list [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]] \
        -buffer_name clamp_enable_lane -net_name clamp_enable_lane
}
puts "clamp tree: $removed buffers taken off [$root_net getName]; $leaves group buffers and 4 lane buffers put in"
