# Clamp placement at the lane pins

# Open the column channels again for repair and legalization. Their blockages kept the
# global placer out, and become soft here, which the legalizer ignores.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach {west east} {u_lane2 u_lane3 u_lane0 u_lane1} {
        set west_box [[$block findInst $west] getBBox]
        if {[$box xMin] == [$west_box xMax] && [$box yMin] == [$west_box yMin] && [$box yMax] == [$west_box yMax]} {
            $blockage setSoft
            incr opened
        }
    }
}
if {$opened != 2} {
    utl::error FLW 943 "clamps: found $opened column channel blockages, expected 2"
}
puts "clamps: column channels open to the legalizer"

# Take out the buffers that timing-driven global placement puts on the lanes' output nets,
# so that each lane output meets its clamp gate alone: a buffer ahead of a clamp would sit on
# the always-on rail with an input that a lane which is off leaves floating. On the flat
# netlist the placer had put 421 buffers there, and only 18 of lane 0's 150 clamp gates kept
# the lane pin on their input.
set lane_buffers {}
foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    foreach iterm [$lane_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$iterm getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $lane_inst || ![$load isInputSignal]} {
                    continue
                }
                if {[string match {BUF*} [[$inst getMaster] getName]]} {
                    lappend lane_buffers [$inst getName]
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
    }
}
# One at a time: given a list of several instances, remove_buffers removed every buffer in
# the design (3,766 on the flat netlist, which repair then put back as 5,382).
foreach name $lane_buffers {
    remove_buffers [get_cells $name]
}
foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    foreach iterm [$lane_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $lane_inst && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
                utl::error FLW 944 "clamps: buffer [[$load getInst] getName] left on u_lane$lane/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "clamps: [llength $lane_buffers] buffers on the lanes' output nets removed"

# Move every clamp gate right under the lane pin that it guards, a row below the lane's
# halo. The gates of the upper lanes then sit in the channel between the lane rows and
# those of the lower lanes in the band. Detailed placement legalizes them there.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance [expr {round(1.0 * $dbu)}]

foreach lane {0 1 2 3} {
    set lane_inst [$block findInst u_lane$lane]
    if {$lane_inst eq "NULL"} {
        utl::error FLW 941 "clamps: no lane u_lane$lane"
    }
    set lane_bottom [[$lane_inst getBBox] yMin]
    set y [expr {$lane_bottom - $clearance - 2 * $row_height}]
    set prefix "g_lane\\\[$lane\\\].u_clamp."
    set moved 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }

        # the lane pin on the gate's input net
        set pin_x ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm getInst] eq $lane_inst} {
                set pin_x [lindex [$iterm getAvgXY] 1]
            }
        }
        if {$pin_x eq ""} {
            continue
        }
        set x [expr {($pin_x / $site_width) * $site_width}]
        $inst setLocation $x $y
        incr moved
    }
    if {$moved == 0} {
        utl::error FLW 942 "clamps: no clamp gate found for u_lane$lane"
    }
    puts "clamps: $moved gates moved under the pins of u_lane$lane at y [expr {$y / double($dbu)}]"
}

# The power handshake ports lose placement's buffers (pm_unbuffer.tcl).
source $::env(VOLUTE_ROOT)/flow/top/pm_unbuffer.tcl

# The clamp gates' enable net is built again as a tree (clamp_tree.tcl).
source $::env(VOLUTE_ROOT)/flow/top/clamp_tree.tcl
