# Buffering repair on the routed database

# Nets that the resizer changes have no extracted wires in this session and are timed as
# wires of no load (EST-0027), so they read lighter here than once routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] drc_report.tcl]
set step [expr {[info exists ::env(ECO_REPAIR_STEP)] ? $::env(ECO_REPAIR_STEP) : "repair"}]
if {$step ni {repair route}} {
    utl::error FLW 999 "eco_repair: unknown step '$step'"
}
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 8}]

# Route the repaired database in a session of its own (ECO_REPAIR_STEP route).
if {$step eq "route"} {
    load_design 5_2_route_repair.odb 5_1_grt.sdc
    set block [ord::get_db_block]
    set repair_report $::env(REPORTS_DIR)/5_route_slew_drc.rpt
    file delete $repair_report
    source [file join [file dirname [info script]] access_retry.tcl]
    route_with_access_retry $block eco_repair -output_drc $repair_report -droute_end_iter $iterations -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 991 "eco_repair: the design has unrouted nets"
    }
    if {![file exists $repair_report]} {
        utl::error FLW 992 "eco_repair: the detailed router wrote no report"
    }
    puts "eco_repair: [llength [read_violations $repair_report]] routing violations left"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_slew.odb
    exit
}

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route_eco.odb"}]
if {"slow" ni $::env(CORNERS)} {
    utl::error FLW 988 "eco_repair: the repair needs the slow corner, not '$::env(CORNERS)'"
}
set spef $::env(RESULTS_DIR)/[file rootname $input].spef
if {![file exists $spef]} {
    utl::error FLW 989 "eco_repair: no parasitics $spef"
}
load_design $input 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 20}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set block [ord::get_db_block]

proc slew_count {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}

proc report_state {label} {
    puts "eco_repair: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "eco_repair: $label: [slew_count] pins over the slew limit"
}

# Each instance's master and place, and each net's pins, before the repair
proc inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# Hardened blocks' obstructions from their current LEF
proc wire_hits {wire boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$previous ne {} && [dict exists $boxes $layer]} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
                foreach box [dict get $boxes $layer] {
                    lassign $box bx0 by0 bx1 by1
                    if {min($x0, $x1) - $half < $bx1 && max($x0, $x1) + $half > $bx0
                            && min($y0, $y1) - $half < $by1 && max($y0, $y1) + $half > $by0} {
                        return 1
                    }
                }
            }
            set previous [lrange $point 0 1]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [[$via getTopLayer] getName]
        }
    }
    return 0
}

# the parts of box a outside box b
proc box_minus {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $a]
    }
    set parts {}
    if {$ax0 < $bx0} { lappend parts [list $ax0 $ay0 $bx0 $ay1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $ay0 $ax1 $ay1] }
    set mx0 [expr {max($ax0, $bx0)}]
    set mx1 [expr {min($ax1, $bx1)}]
    if {$ay0 < $by0} { lappend parts [list $mx0 $ay0 $mx1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $mx0 $by1 $mx1 $ay1] }
    return $parts
}

proc placed_box {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MX}} {
        set px0 [expr {[$box xMin] + $x0}]
        set px1 [expr {[$box xMin] + $x1}]
    } elseif {$orient in {MY R180}} {
        set px0 [expr {[$box xMax] - $x1}]
        set px1 [expr {[$box xMax] - $x0}]
    } else {
        utl::error FLW 993 "eco_repair: [$inst getName] has orientation $orient"
    }
    if {$orient in {R0 MY}} {
        set py0 [expr {[$box yMin] + $y0}]
        set py1 [expr {[$box yMin] + $y1}]
    } else {
        set py0 [expr {[$box yMax] - $y1}]
        set py1 [expr {[$box yMax] - $y0}]
    }
    return [list $px0 $py0 $px1 $py1]
}

set block_nets {}
if {[info exists ::env(ECO_BLOCK_LEFS)]} {
    set tech [ord::get_db_tech]
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $::env(TECH_LEF)
    foreach lef $::env(ECO_BLOCK_LEFS) {
        if {![file exists $lef]} {
            utl::error FLW 994 "eco_repair: no LEF $lef"
        }
        set library [odb::read_lef $lef_db $lef]
        foreach lef_master [$library getMasters] {
            set master [[ord::get_db] findMaster [$lef_master getName]]
            if {$master eq "NULL"} {
                continue
            }
            set wanted {}
            foreach box [$lef_master getObstructions] {
                lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set held {}
            foreach box [$master getObstructions] {
                lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[lsort $wanted] eq [lsort $held]} {
                puts "eco_repair: [$master getName] obstructions as in $lef"
                continue
            }
            # what the new obstructions add, in each placed copy, by layer
            set added {}
            foreach item $wanted {
                set parts [list [lrange $item 1 4]]
                foreach old $held {
                    if {[lindex $old 0] ne [lindex $item 0]} {
                        continue
                    }
                    set remaining {}
                    foreach part $parts {
                        lappend remaining {*}[box_minus $part [lrange $old 1 4]]
                    }
                    set parts $remaining
                }
                foreach part $parts {
                    lappend added [concat [lindex $item 0] $part]
                }
            }
            set boxes [dict create]
            foreach inst [$block getInsts] {
                if {[$inst getMaster] ne $master} {
                    continue
                }
                foreach item $added {
                    lassign $item layer x0 y0 x1 y1
                    dict lappend boxes $layer [placed_box $inst $x0 $y0 $x1 $y1]
                }
            }
            foreach box [$master getObstructions] {
                odb::dbBox_destroy $box
            }
            foreach item $wanted {
                lassign $item layer x0 y0 x1 y1
                odb::dbBox_create $master [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL" && [wire_hits [$net getWire] $boxes]} {
                    lappend block_nets [$net getName]
                }
            }
            puts "eco_repair: [$master getName] obstructions taken from $lef ([llength $held] boxes\
                replaced by [llength $wanted], [llength $added] added parts); [llength $block_nets] nets\
                with wires on the added parts"
        }
    }
}

set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

report_state "before the repair"

# The global router follows the edits from here, and gives the resizer its estimate of the
# nets that change.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_state "after repair_design"
repair_timing -setup -setup_margin $setup_margin -verbose
report_state "after the setup repair"
if {"fast" in $::env(CORNERS)} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    report_state "after the hold repair"
}

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
            && [dict get $insts_before $name] eq [inst_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
report_state "after legalization"

# the nets to route again
set changed_insts 0
set changed_names {}
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} {
        continue
    }
    incr changed_insts
    lappend changed_names $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] 1
        }
    }
}
# The router's pin access sees each cell beside its neighbours, and a wire left on a pin whose
# access point a new neighbour took stopped the first run here (DRT-1231, on an untouched
# flop's D pin), so the nets of the cells beside each changed cell in its row are routed again.
set neighbour_margin [expr {round(([info exists ::env(ECO_NEIGHBOUR_MARGIN)] ? $::env(ECO_NEIGHBOUR_MARGIN) : 0.5) \
    * [$block getDbUnitsPerMicron])}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set neighbours [dict create]
foreach name $changed_names {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $neighbour_margin}]
    set x1 [expr {[$box xMax] + $neighbour_margin}]
    foreach item [dict get $rows [$box yMin]] {
        lassign $item nx0 nx1 neighbour
        if {$nx0 < $x1 && $nx1 > $x0 && $neighbour ne $inst} {
            dict set neighbours [$neighbour getName] 1
        }
    }
}
set neighbour_nets 0
foreach name [dict keys $neighbours] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
                && ![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] 1
            incr neighbour_nets
        }
    }
}
puts "eco_repair: [dict size $neighbours] cells beside changed ones, $neighbour_nets more nets routed again"

set removed_insts 0
foreach name [dict keys $insts_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_insts
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set reroute $name 1
    }
}
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" && [dict exists $nets_before $name]
            && [dict get $nets_before $name] ne [net_pins $net]} {
        utl::error FLW 990 "eco_repair: the pins of clock net $name changed"
    }
}

set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set violations [read_violations $eco_report]
set drc_nets {}
if {![info exists ::env(ECO_REPAIR_VIOLATIONS)] || $::env(ECO_REPAIR_VIOLATIONS)} {
    set drc_nets [violation_nets $block $violations]
}
foreach name [concat $drc_nets $block_nets] {
    dict set reroute $name 1
}
puts "eco_repair: [llength [$block getInsts]] instances, $changed_insts new, resized or moved,\
    $removed_insts removed; [dict size $reroute] nets routed again ([llength $drc_nets] named by\
    [llength $violations] routing violations)"

# ECO_REPAIR_STOP = placement ends the stage here, to judge the repair before any routing.
if {[info exists ::env(ECO_REPAIR_STOP)] && $::env(ECO_REPAIR_STOP) eq "placement"} {
    puts "eco_repair: stopped after legalization; nothing saved"
    exit
}
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
