# Lane margins
#
# The lane's abstract obstructs the die less its top LANE_OBS_TOP_MARGIN um and its west
# LANE_OBS_WEST_MARGIN um, so that the top can route there, and it fails when a signal wire's
# centreline comes within LANE_OBS_WIRE_REACH um of either margin (abstract.tcl, FLW 934 and
# 935). The routers may still use them: on the lane of commit 9a8c3c4 the global routes took
# net8970 76 um up an M5 track at x 0.49 um, around the congestion beside the schema SRAM, and a
# repair of that one net on the routed database stopped with DRT-1231 and a thousand violations.
# So each signal layer is obstructed over both margins before global routing, widened so that a
# wire that keeps its spacing from the obstruction keeps its centreline out of the reach: by the
# reach less the layer's spacing and half its width. A layer whose supply wires lie in that
# widening (the rails and M6 straps start at the core's west edge, the M3 and M5 straps end
# above its top edge) is obstructed over the margin alone, and the supply keeps its wires from
# coming closer. The abstract writes its own obstructions, so these stay in the lane's database.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_margin [expr {[info exists ::env(LANE_OBS_TOP_MARGIN)] ? $::env(LANE_OBS_TOP_MARGIN) : 1.0}]
set west_margin [expr {[info exists ::env(LANE_OBS_WEST_MARGIN)] ? $::env(LANE_OBS_WEST_MARGIN) : 1.08}]
set reach [expr {[info exists ::env(LANE_OBS_WIRE_REACH)] ? $::env(LANE_OBS_WIRE_REACH) : 0.1}]
set margin_top [expr {[$die yMax] - int(round($top_margin * $dbu))}]
set margin_west [expr {[$die xMin] + int(round($west_margin * $dbu))}]
set reach_dbu [expr {int(round($reach * $dbu))}]

# the supply's extent on each layer: westmost and highest points
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set name [$layer getName]
            if {![info exists supply_west($name)] || [$box xMin] < $supply_west($name)} {
                set supply_west($name) [$box xMin]
            }
            if {![info exists supply_top($name)] || [$box yMax] > $supply_top($name)} {
                set supply_top($name) [$box yMax]
            }
        }
    }
}

set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set west [expr {$margin_west + $reach_dbu - $clearance}]
    if {[info exists supply_west($name)] && $supply_west($name) < $west} {
        set west $margin_west
    }
    set top [expr {$margin_top - $reach_dbu + $clearance}]
    if {[info exists supply_top($name)] && $supply_top($name) > $top} {
        set top $margin_top
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $west [$die yMax]
    odb::dbObstruction_create $block $layer [$die xMin] $top [$die xMax] [$die yMax]
    puts [format "margins: %s obstructed west of %.3f um and above %.3f um" $name \
        [expr {double($west) / $dbu}] [expr {double($top) / $dbu}]]
}
