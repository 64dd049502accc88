# Cells over macros

# Move every cell that repair left over a lane or an SRAM to the nearest side of that macro
# where it lands inside the core and clear of macros and hard blockages, before detailed
# placement. Repair puts a long wire's
# buffers on the straight line between its ends, which for a lane's link crosses another
# lane, and the legalizer's search does not reach a channel 25 um away (DPL-0036 on
# g_lane[1].u_clamp/wire10853 over u_lane3).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.2 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend macros [$blockage getBBox]
    }
}

# Return 1 when a box overlaps none of the macros and hard blockages.
proc spot_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 0
        }
    }
    return 1
}

set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        if {$x <= [$macro xMin] || $x >= [$macro xMax] || $y <= [$macro yMin] || $y >= [$macro yMax]} {
            continue
        }

        # candidate spots beside the macro, nearest first
        set width [$master getWidth]
        set height [$master getHeight]
        set spots [list \
            [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $halo - $width}] $y0] \
            [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $halo}] $y0] \
            [list [expr {$y - [$macro yMin]}] $x0 [expr {[$macro yMin] - $halo - $height}]] \
            [list [expr {[$macro yMax] - $y}] $x0 [expr {[$macro yMax] + $halo}]]]
        set placed 0
        foreach spot [lsort -integer -index 0 $spots] {
            lassign $spot distance spot_x spot_y
            if {$spot_x >= [$core xMin] && $spot_x + $width <= [$core xMax] &&
                    $spot_y >= [$core yMin] && $spot_y + $height <= [$core yMax] &&
                    [spot_free $macros $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $height}]]} {
                $inst setLocation $spot_x $spot_y
                incr moved
                set placed 1
                puts [format "unblock: %s from %.3f %.3f to %.3f %.3f" [$inst getName] \
                    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                    [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]
                break
            }
        }
        if {!$placed} {
            utl::error FLW 971 "unblock: no spot beside the macro for [$inst getName]"
        }
        break
    }
}
puts "unblock: $moved cells moved off macros"
