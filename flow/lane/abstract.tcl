# Lane abstract

# Write the views of one corner in a session of its own: with several corners loaded,
# every view gets the slow corner's clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(LANE_ABSTRACT_CORNER)
set libraries [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)] $corner]
foreach library $libraries {
    read_liberty $library
}
set database [expr {[info exists ::env(LANE_ABSTRACT_DB)] ? $::env(LANE_ABSTRACT_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set views [expr {[info exists ::env(LANE_VIEWS_DIR)] ? $::env(LANE_VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $views
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The obstructions that write_abstract_lef gives reach only as far as the shapes of the
# database that it reads: 106.448 um east on the placed lane, 106.625 um on the routed one. The
# top's database keeps the lane master that its floorplan read, and sign-off holds it to the
# lane's final LEF, so an early view would differ from the final one, and the top's router could
# use the strip between them (top run 1fc4f302: 31 nets there, one shorted into a lane at LVS).
# Each layer of a fixed list is therefore obstructed over a fixed box, whatever the stage, so
# that every view of one floorplan has the same LEF. The box is the die less its top
# LANE_OBS_TOP_MARGIN um and its west LANE_OBS_WEST_MARGIN um: the lane's pins are all on its
# south edge, and nothing of its own needs the margin above its core or west of it, while the top
# routes there: the north ports' links cross the upper lanes' top edge toward the column channel
# (with the whole die obstructed, top run 2b1880e3's global routing overflowed there, at capacity
# 0, on 214 gcells), and links up the column channel step onto M7 over the lanes east of it (top
# run 0222f0d1 overflowed at capacity 0 along those lanes' west edges). The lane's router may
# still use the margins (it routed a clock net to 106.956 um in the east one), so the abstract
# fails when any cell, supply wire or signal wire of the database reaches into the top or west
# margin. The pins stay as written.
set obs_top_margin [expr {[info exists ::env(LANE_OBS_TOP_MARGIN)] ? $::env(LANE_OBS_TOP_MARGIN) : 1.0}]
set obs_west_margin [expr {[info exists ::env(LANE_OBS_WEST_MARGIN)] ? $::env(LANE_OBS_WEST_MARGIN) : 1.08}]

# the highest and the westmost points of the database's cells, supply wires and signal wire
# points, each with the shape that gives it; a signal wire point is its centreline, so
# LANE_OBS_WIRE_REACH um is added for the wire's half-width and the vias' enclosure
proc lane_extent {block} {
    set top 0
    set top_what "nothing"
    set west [[$block getDieArea] xMax]
    set west_what "nothing"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] > $top} {
            set top [$box yMax]
            set top_what "cell [$inst getName]"
        }
        if {[$box xMin] < $west} {
            set west [$box xMin]
            set west_what "cell [$inst getName]"
        }
    }
    set reach [expr {int(([info exists ::env(LANE_OBS_WIRE_REACH)] ? $::env(LANE_OBS_WIRE_REACH) : 0.1) \
        * [$block getDbUnitsPerMicron])}]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] > $top} {
                    set top [$box yMax]
                    set top_what "supply wire of [$net getName]"
                }
                if {[$box xMin] < $west} {
                    set west [$box xMin]
                    set west_what "supply wire of [$net getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$y + $reach > $top} {
                    set top [expr {$y + $reach}]
                    set top_what "signal wire of [$net getName]"
                }
                if {$x - $reach < $west} {
                    set west [expr {$x - $reach}]
                    set west_what "signal wire of [$net getName]"
                }
            }
        }
    }
    return [list $top $top_what $west $west_what]
}

proc fix_obstructions {path top_margin west_margin} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set obs_top [expr {[$die yMax] - int(round($top_margin * $dbu))}]
    set obs_west [expr {[$die xMin] + int(round($west_margin * $dbu))}]
    lassign [lane_extent $block] top top_what west west_what
    if {$top > $obs_top} {
        utl::error FLW 934 [format "abstract: %s reaches %.3f um, above the obstructions' top at %.3f um" \
            $top_what [expr {double($top) / $dbu}] [expr {double($obs_top) / $dbu}]]
    }
    if {$west < $obs_west} {
        utl::error FLW 935 [format "abstract: %s reaches %.3f um, west of the obstructions' edge at %.3f um" \
            $west_what [expr {double($west) / $dbu}] [expr {double($obs_west) / $dbu}]]
    }
    set box [format "%.3f %.3f %.3f %.3f" [expr {double($obs_west) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double($obs_top) / $dbu}]]
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
        utl::error FLW 932 "abstract: no OBS section in $path"
    }
    set end [lsearch -exact -start $start $lines "  END"]
    if {$end < 0} {
        utl::error FLW 933 "abstract: the OBS section of $path has no END"
    }
    set obstruction [list "  OBS"]
    foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6} {
        lappend obstruction "    LAYER $layer ;" "     RECT  $box ;"
    }
    set target [open $path w]
    puts -nonewline $target [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines $end end]] "\n"]
    close $target
    puts [format "Lane abstract: obstructions of %s set to %s um on %d layers; the highest shape, %s, reaches %.3f um, the westmost, %s, %.3f um" \
        $path $box [expr {([llength $obstruction] - 1) / 2}] $top_what [expr {double($top) / $dbu}] \
        $west_what [expr {double($west) / $dbu}]]
}

# Read the constraints without the port drivers, because write_timing_model would count
# the clock port's driving cell into every arc.
set source [open $::env(LANE_SDC)]
set constraints [read $source]
close $source
set view_sdc $::env(OBJECTS_DIR)/volute_lane_abstract.sdc
set target [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# Use the routed lane's parasitics. An early view from a placed database estimates them
# and keeps ideal clocks, so its figures are estimates.
if {[string match *6_final* $database]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]
} elseif {[string match *5_1_grt* $database]} {
    estimate_parasitics -global_routing
    set_propagated_clock [all_clocks]
} elseif {[string match *4_cts* $database]} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name volute_lane_$corner $views/volute_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/volute_lane.lef
    fix_obstructions $views/volute_lane.lef $obs_top_margin $obs_west_margin
}

# The registers' clock arrival from the lane's clock pin, which the top's tree balances
# its own registers against (TOP_LANE_CLOCK_LATENCY). SRAM clock pins are left out.
if {$corner eq "slow" && [llength [all_clocks]] > 0} {
    set sum 0.0
    set count 0
    set low 1e9
    set high 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { continue }
        set sum [expr {$sum + $arrival}]
        incr count
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    if {$count == 0} {
        utl::error FLW 931 "abstract: no register clock pin has an arrival"
    }
    set mean [expr {$sum / $count}]
    set latency [open $views/latency.txt w]
    puts $latency [format "%.0f" $mean]
    puts $latency [format "# register clock arrival at slow from the lane's clock pin, %s: mean %.1f ps over %d registers, %.1f to %.1f ps" \
        [file tail $database] $mean $count $low $high]
    close $latency
    puts [format "Lane abstract: register clock arrival mean %.1f ps over %d, %.1f to %.1f ps" $mean $count $low $high]
}
puts "Lane abstract: $corner view written"
