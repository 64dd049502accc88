# Slew repair on the routed database
#
# Repair before routing keeps slews within the limit by estimated parasitics; on a long net
# with many loads the routed wires can pass it. This stage reads 5_2_route_eco.odb with the
# parasitics extracted from it (5_2_route_eco.spef), and splits every signal net that has a
# pin above ECO_SLEW_TARGET (ps, default 288: 90% of the library's 320 ps limit) at either
# corner. The loads are cut into groups of at most ECO_SLEW_GROUP (default 25) along the
# longer side of their bounding box; the group nearest the driver stays on it, and each
# other group gets a driver of its own at the group's centre:
#  - a copy of the driver, fed from the driver's input net, when the driver is a buffer or an
#    inverter, so that no stage is added on the path;
#  - otherwise a buffer on the net (BUFx12f), which adds one.
# A net with too few loads to split is left as it is, since its slew needs repeaters along the
# wire. A pin over the target may be a port of the block, named alone.
# Only the new cells are legalized, every other cell held in place. The wires of the split
# nets, and of the signal nets that the routing violations left in 5_route_eco_drc.rpt name,
# are removed and routed again, globally and then by the detailed router, which passes over
# every tile again (seven iterations in three hours on three threads for the lane, beside
# another router). The stage saves 5_2_route_slew.odb, and writes the violations left to
# 5_route_slew_drc.rpt. A clock net over the target stops the stage, since the tree is not
# to be split here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] drc_report.tcl]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_eco.spef

# Global routing follows the edits from here, and routes again the nets that they touch.
global_route -start_incremental

set block [ord::get_db_block]
set target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 288.0}]
set group_size [expr {[info exists ::env(ECO_SLEW_GROUP)] ? $::env(ECO_SLEW_GROUP) : 25}]
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 8}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Pins over a slew limit, read from report_check_types; every line of its table must parse.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    set table 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line]} {
            continue
        }
        if {[string match "---*" $line]} {
            set table 1
            continue
        }
        if {$table && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } else {
            utl::error FLW 971 "eco_slew: unread line '$line' in the slew report"
        }
    }
    return $pins
}

# the nets over the target; the tightest limit of the pin and the design's applies
set_max_transition $target [current_design]
set nets {}
foreach pin [slew_violators] {
    # a port of the block is reported by its name alone
    set object [get_pins -quiet $pin]
    if {[llength $object] == 1} {
        # the database keeps a bus bit's brackets escaped
        set name [get_property [get_nets -of_objects $object] name]
        if {[$block findNet $name] eq "NULL"} {
            set name [string map {[ \\[ ] \\]} $name]
        }
        if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 982 "eco_slew: no net $name in the database"
        }
    } else {
        set bterm [[ord::get_db_block] findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 979 "eco_slew: no pin, or port with a net, named $pin"
        }
        set name [[$bterm getNet] getName]
    }
    if {$name ni $nets} {
        lappend nets $name
    }
}
puts "eco_slew: [llength $nets] nets with a pin over $target ps: $nets"

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {iterm x y} into n groups along the longer side of their box.
proc cut_groups {loads count} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set groups {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

proc centre {group} {
    set sx 0
    set sy 0
    foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
    }
    set n [llength $group]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set touched {}
set new_insts {}
set references [dict create]
set serial 0
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 972 "eco_slew: clock net $name is over the slew target"
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_name [[$iterm getInst] getName]
            if {[string match clkbuf* $driver_name] || [string match clkload* $driver_name]
                    || [string match *clock_buffer* $driver_name]} {
                utl::error FLW 977 "eco_slew: net $name of the clock tree is over the slew target"
            }
        } elseif {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [iterm_xy $iterm]]
        }
    }
    set count [expr {max(2, ([llength $loads] + $group_size - 1) / $group_size)}]
    if {[llength $loads] < $count} {
        puts "eco_slew: $name has [llength $loads] loads, left as it is"
        continue
    }
    set groups [cut_groups $loads $count]

    # the group nearest the driver keeps it
    if {$driver ne "NULL"} {
        lassign [iterm_xy $driver] dx dy
    } else {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set dx [$box xMin]
        set dy [$box yMin]
    }
    set keep 0
    set best 1e18
    for {set i 0} {$i < $count} {incr i} {
        lassign [centre [lindex $groups $i]] cx cy
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance < $best} {
            set best $distance
            set keep $i
        }
    }

    # a copy of the driver when it is a buffer or an inverter
    set copy 0
    if {$driver ne "NULL"} {
        set master [[$driver getInst] getMaster]
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set copy 1
            set input_net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
        }
    }

    lappend touched $name
    for {set i 0} {$i < $count} {incr i} {
        if {$i == $keep} {
            continue
        }
        incr serial
        set group [lindex $groups $i]
        lassign [centre $group] cx cy
        if {$copy} {
            set inst [odb::dbInst_create $block $master "eco_slew_$serial"]
            set new_net [odb::dbNet_create $block "eco_slew_net_$serial"]
            [$inst findITerm [lindex $inputs 0]] connect $input_net
            [$inst findITerm [[$driver getMTerm] getName]] connect $new_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            lappend touched [$input_net getName]
        } else {
            # a buffer on the net for the group
            set inst [odb::dbInst_create $block $buffer_master "eco_slew_$serial"]
            set new_net [odb::dbNet_create $block "eco_slew_net_$serial"]
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
        set reference NULL
        set candidates [list]
        if {$driver ne "NULL"} {
            lappend candidates [$driver getInst]
        }
        foreach load $group {
            lappend candidates [[lindex $load 0] getInst]
        }
        foreach candidate $candidates {
            if {[[$candidate getMaster] getType] eq "CORE"} {
                set reference $candidate
                break
            }
        }
        if {$reference eq "NULL"} {
            utl::error FLW 983 "eco_slew: no standard cell on $name to take supplies from"
        }
        dict set references [$inst getName] $reference
        lappend touched [$new_net getName]
        puts "eco_slew: $name: [llength $group] loads to [$inst getName] ([[$inst getMaster] getName]) at\
            [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]"
    }
}

# The signal nets that routing violations name are routed again with the split nets, unless
# ECO_SLEW_VIOLATIONS is 0. Any detailed routing here passes over every tile again.
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set violations [read_violations $eco_report]
set drc_nets {}
if {![info exists ::env(ECO_SLEW_VIOLATIONS)] || $::env(ECO_SLEW_VIOLATIONS)} {
    set drc_nets [violation_nets $block $violations]
}
puts "eco_slew: [llength $violations] routing violations before; routed again: $drc_nets"

if {[llength $touched] == 0 && [llength $drc_nets] == 0} {
    puts "eco_slew: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_slew.odb
    file copy -force $eco_report $::env(REPORTS_DIR)/5_route_slew_drc.rpt
    exit
}

# The supplies of each new cell are those of a standard cell on its net (its driver, else a
# load), since a block can hold more than one supply, as the top with its lane rail does. Where
# that cell's supply pins are not joined in the database, the block's own connection rules
# (global_connect) join the new cell's, and every new cell must end with both.
proc supply_nets {inst} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets $type [$iterm getNet]
        }
    }
    return $nets
}
foreach inst $new_insts {
    set nets [supply_nets [dict get $references [$inst getName]]]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [dict exists $nets $type]} {
            $iterm connect [dict get $nets $type]
        }
    }
}
global_connect
foreach inst $new_insts {
    set nets [supply_nets $inst]
    foreach type {POWER GROUND} {
        if {![dict exists $nets $type]} {
            utl::error FLW 978 "eco_slew: [$inst getName] has no $type net"
        }
    }
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [concat $touched $drc_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 974 "eco_slew: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set slew_report $::env(REPORTS_DIR)/5_route_slew_drc.rpt
# On the lane of commit c6a5957 the router stopped here with DRT-1231 on a scan enable pin that
# the step had not touched (access_retry.tcl).
source [file join [file dirname [info script]] access_retry.tcl]
route_with_access_retry $block eco_slew -output_drc $slew_report -droute_end_iter $iterations -verbose 1
if {![design_is_routed]} {
    utl::error FLW 975 "eco_slew: the design has unrouted nets"
}
if {![file exists $slew_report]} {
    utl::error FLW 976 "eco_slew: the detailed router wrote no report"
}
puts "eco_slew: [llength [read_violations $slew_report]] routing violations left"
puts "eco_slew: [llength $new_insts] cells added"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_slew.odb
