# Timing repair on the routed database by threshold-voltage swaps
#
# The R, L and SL flavours of an ASAP7 cell share their size, pins and obstructions and differ
# only in the implant layers, so a swap leaves every wire and via in place. Setup misses at the
# slow corner get their cells one flavour faster, and hold misses at the fast corner get cells
# with setup slack to spare one flavour slower. A faster swap that opens a hold miss is undone.
# Parasitics are extracted once from the routed wires. The stage reads 5_2_route_slew.odb and
# saves 5_2_route.odb for fill. Its extraction step (ECO_STEP extract) serves the slew repair
# too: ECO_INPUT names the database, and the parasitics go to a file of the same name.
#
# ECO_STEP swap does the whole repair in one session with both corners loaded. The steps setup,
# hold, check and report do it with one corner a session, as sign-off times it (CORNERS set to
# slow or fast alone). The port budgets follow the register whose clock arrival is nearest the
# registers' mean at every corner loaded, so with both corners in one session the top's inputs
# were timed from a register clocked 25 ps earlier at SS than the one that a session with the
# slow corner alone takes (run 1fc4f302 at global routing: +0.07 ps against -23.7 ps).
#   setup  (slow): setup and slew rounds, one flavour faster; saves 5_2_route_setup.odb, the
#                  cells made faster and every cell's worst setup slack
#   hold   (fast): undoes faster swaps on hold paths below the margin, then makes cells with
#                  setup room one flavour slower on the hold paths; saves 5_2_route_hold.odb
#   check  (slow): undoes the slower swaps on setup paths below the margin; saves 5_2_route.odb
#   report (fast): reads 5_2_route.odb at the fast corner and changes nothing

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set inputs [dict create extract 5_2_route_slew.odb swap 5_2_route_slew.odb \
    setup 5_2_route_slew.odb hold 5_2_route_setup.odb check 5_2_route_hold.odb report 5_2_route.odb]
if {![dict exists $inputs $step]} {
    utl::error FLW 984 "eco_timing: unknown step '$step'"
}
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : [dict get $inputs $step]}]
load_design $input 5_1_grt.sdc

# constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of its own (ECO_STEP extract), since extraction
# leaves its segments in the database, and read them in the next.
set spef $::env(RESULTS_DIR)/[file rootname $input].spef
if {$step in {setup hold check report}} {
    set spef $::env(RESULTS_DIR)/5_2_route_slew.spef
}
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    exit
}
if {$step eq "swap"} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    if {[llength $::env(CORNERS)] != 1} {
        utl::error FLW 985 "eco_timing: step $step takes one corner, not '$::env(CORNERS)'"
    }
    set corner [lindex $::env(CORNERS) 0]
    set wanted [dict get [dict create setup slow hold fast check slow report fast] $step]
    if {$corner ne $wanted} {
        utl::error FLW 986 "eco_timing: step $step takes the $wanted corner, not $corner"
    }
    read_spef -corner $corner $spef
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set rounds [expr {[info exists ::env(ECO_TIMING_ROUNDS)] ? $::env(ECO_TIMING_ROUNDS) : 8}]
set spare 20.0

set faster [dict create R L L SL]
set slower [dict create SL L L R]
set swapped [dict create]

proc report_state {label} {
    puts "eco_timing: $label"
    report_worst_slack -max
    report_worst_slack -min
}

# Cells of the data paths that end below the margin, the clock tree and clock gates left out
proc path_cells {corner side margin} {
    set cells {}
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
        -group_path_count 2000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
                continue
            }
            set name [get_property $cell name]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {[string match clkbuf* $name] || [string match clkload* $name] \
                    || [string match *clock_buffer* $name] || [string match ICG* $master]} {
                continue
            }
            if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
                continue
            }
            if {$name ni $cells} {
                lappend cells $name
            }
        }
    }
    return [list [llength $paths] $cells]
}

proc flavour {master} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    return $vt
}

# Swap a cell to another flavour, if the library has it
proc swap_cell {name vt} {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" target
    set found [get_lib_cells -quiet */$target]
    if {[llength $found] == 0} {
        return ""
    }
    replace_cell $cell [lindex $found 0]
    return $master
}

# worst setup slack in the report's units (ps)
proc worst_setup {} {
    sta::redirect_string_begin
    report_worst_slack -max -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
        utl::error FLW 981 "eco_timing: unread worst slack '$text'"
    }
    return $slack
}

# pins over the slew limit
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# drivers of the nets of the given pins, standard cells only
proc slew_drivers {pins} {
    set drivers {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set name [get_property [get_cells -of_objects $driver] name]
            set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && $name ni $drivers} {
                lappend drivers $name
            }
        }
    }
    return $drivers
}

# a file of Tcl lists, one a line
proc write_lines {path lines} {
    set file [open $path w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}
proc read_lines {path} {
    if {![file exists $path]} {
        utl::error FLW 987 "eco_timing: $path is missing; run the step before this one"
    }
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    close $file
    return $lines
}

set faster_file $::env(RESULTS_DIR)/eco_timing_faster.txt
set room_file $::env(RESULTS_DIR)/eco_timing_room.txt
set slower_file $::env(RESULTS_DIR)/eco_timing_slower.txt

if {$step eq "setup"} {
    report_state "routed database, slow corner alone"
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [path_cells slow max $setup_margin] count cells
        set changed 0
        foreach name $cells {
            set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
            set vt [flavour $master]
            if {![dict exists $faster $vt]} {
                continue
            }
            if {[swap_cell $name [dict get $faster $vt]] ne ""} {
                incr changed
                if {![dict exists $swapped $name]} {
                    dict set swapped $name $master
                }
            }
        }
        puts "eco_timing: setup round $round: $count setup paths below $setup_margin ps, $changed cells faster"
        report_state "setup round $round"
        if {$changed == 0} {
            break
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [slew_pins]
        set changed 0
        foreach name [slew_drivers $pins] {
            set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
            set vt [flavour $master]
            if {![dict exists $faster $vt]} {
                continue
            }
            if {[swap_cell $name [dict get $faster $vt]] ne ""} {
                incr changed
                if {![dict exists $swapped $name]} {
                    dict set swapped $name $master
                }
            }
        }
        puts "eco_timing: slew round $round: [llength $pins] pins over the limit, $changed cells faster"
        if {$changed == 0} {
            break
        }
    }
    puts "eco_timing: [llength [slew_pins]] pins over the slew limit left at the slow corner"
    write_lines $faster_file [lmap {name master} $swapped {list $name $master}]

    # every standard cell's worst setup slack at its outputs, for the hold step
    set rooms {}
    foreach cell [get_cells -hierarchical *] {
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {[llength $lib_cell] != 1 || $lib_cell eq "NULL"} {
            continue
        }
        set master [get_property $lib_cell name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
            continue
        }
        set room 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $room} {
                set room $slack
            }
        }
        lappend rooms [list [get_property $cell name] $room]
    }
    write_lines $room_file $rooms
    puts "eco_timing: [dict size $swapped] cells made faster, setup room of [llength $rooms] cells written"
    report_worst_slack -max
    report_tns
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_setup.odb
    exit
}

if {$step eq "hold"} {
    report_state "after the setup step, fast corner alone"
    set made_faster [dict create]
    foreach line [read_lines $faster_file] {
        dict set made_faster [lindex $line 0] [lindex $line 1]
    }
    set room [dict create]
    foreach line [read_lines $room_file] {
        dict set room [lindex $line 0] [lindex $line 1]
    }

    # undo the faster swaps that lie on hold paths below the margin
    set undone 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [path_cells fast min $hold_margin] count cells
        set changed 0
        foreach name $cells {
            if {[dict exists $made_faster $name]} {
                set cell [get_cells $name]
                set master [dict get $made_faster $name]
                if {[get_property [get_lib_cells -of_objects $cell] name] ne $master} {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                    incr changed
                }
            }
        }
        incr undone $changed
        puts "eco_timing: undo round $round: $count hold paths below $hold_margin ps, $changed faster swaps undone"
        if {$changed == 0} {
            break
        }
    }

    # one flavour slower, once a cell, where the setup step left room to spare
    set slowed [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [path_cells fast min $hold_margin] count cells
        set changed 0
        foreach name $cells {
            if {[dict exists $slowed $name] || [dict exists $made_faster $name]} {
                continue
            }
            if {![dict exists $room $name] || [dict get $room $name] < $setup_margin + $spare} {
                continue
            }
            set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
            set vt [flavour $master]
            if {![dict exists $slower $vt]} {
                continue
            }
            if {[swap_cell $name [dict get $slower $vt]] ne ""} {
                incr changed
                dict set slowed $name $master
            }
        }
        puts "eco_timing: hold round $round: $count hold paths below $hold_margin ps, $changed cells slower"
        report_state "hold round $round"
        if {$changed == 0} {
            break
        }
    }
    write_lines $slower_file [lmap {name master} $slowed {list $name $master}]
    puts "eco_timing: $undone faster swaps undone, [dict size $slowed] cells made slower"
    report_worst_slack -min
    report_tns -min
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_hold.odb
    exit
}

if {$step eq "check"} {
    report_state "after the hold step, slow corner alone"
    set made_slower [dict create]
    foreach line [read_lines $slower_file] {
        dict set made_slower [lindex $line 0] [lindex $line 1]
    }
    # undo the slower swaps that lie on setup paths below the margin
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [path_cells slow max $setup_margin] count cells
        set changed 0
        foreach name $cells {
            if {[dict exists $made_slower $name]} {
                set cell [get_cells $name]
                set master [dict get $made_slower $name]
                if {[get_property [get_lib_cells -of_objects $cell] name] ne $master} {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                    incr changed
                }
            }
        }
        puts "eco_timing: check round $round: $count setup paths below $setup_margin ps, $changed slower swaps undone"
        if {$changed == 0} {
            break
        }
    }
    puts "eco_timing: [llength [slew_pins]] pins over the slew limit at the slow corner"
    report_worst_slack -max
    report_tns
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit
}

if {$step eq "report"} {
    puts "eco_timing: 5_2_route.odb at the fast corner alone"
    puts "eco_timing: [llength [slew_pins]] pins over the slew limit at the fast corner"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    exit
}

report_state "routed database"

for {set round 1} {$round <= $rounds} {incr round} {
    # setup: one flavour faster along every failing path
    lassign [path_cells slow max $setup_margin] count cells
    set changed {}
    foreach name $cells {
        set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
        set vt [flavour $master]
        if {![dict exists $faster $vt]} {
            continue
        }
        set old [swap_cell $name [dict get $faster $vt]]
        if {$old ne ""} {
            lappend changed [list $name $old]
            if {![dict exists $swapped $name]} {
                dict set swapped $name $old
            }
        }
    }

    # hold: undo this round's swaps along paths that fall below the hold margin
    lassign [path_cells fast min $hold_margin] hold_count hold_cells
    set undone 0
    foreach item $changed {
        lassign $item name old
        if {$name in $hold_cells} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
            incr undone
        }
    }
    puts "eco_timing: round $round: $count setup paths below $setup_margin ps, [llength $changed] cells faster, $undone undone for hold"
    report_state "round $round"
    if {[llength $changed] - $undone == 0} {
        break
    }
}

# hold: one flavour slower where setup has room to spare. A round after which the session reads
# a worst setup slack lower than before it, and below the setup margin, is undone and ends the
# hold rounds. On top run 1fc4f302's routed database the first hold round read -645.4 ps in the
# session (-40.7 ps before it), and -632.6 ps after the undo, while a fresh session on the saved
# database read -40.65 ps: the in-session reading after these swaps is not to be trusted there,
# and its cause is not known.
for {set round 1} {$round <= $rounds} {incr round} {
    set setup_before [worst_setup]
    lassign [path_cells fast min $hold_margin] count cells
    set changed 0
    set round_swaps {}
    foreach name $cells {
        set cell [get_cells $name]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set vt [flavour $master]
        if {![dict exists $slower $vt]} {
            continue
        }
        set room 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $room} {
                set room $slack
            }
        }
        if {$room < $setup_margin + $spare} {
            continue
        }
        set old [swap_cell $name [dict get $slower $vt]]
        if {$old ne ""} {
            incr changed
            lappend round_swaps [list $name $old]
        }
    }
    puts "eco_timing: hold round $round: $count hold paths below $hold_margin ps, $changed cells slower"
    report_state "hold round $round"
    set setup_after [worst_setup]
    if {$changed > 0 && $setup_after < $setup_before - 0.5 && $setup_after < $setup_margin} {
        foreach item $round_swaps {
            lassign $item name old
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        }
        puts "eco_timing: hold round $round undone: setup went from $setup_before to $setup_after ps"
        report_state "hold round $round undone"
        break
    }
    if {$changed == 0} {
        break
    }
}

# slew: drivers of the nets whose pins pass the slew limit, one flavour faster unless hold objects
for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_pins]
    set drivers {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set name [get_property [get_cells -of_objects $driver] name]
            set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && $name ni $drivers} {
                lappend drivers $name
            }
        }
    }
    lassign [path_cells fast min $hold_margin] hold_count hold_cells
    set changed 0
    foreach name $drivers {
        set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
        set vt [flavour $master]
        if {![dict exists $faster $vt] || $name in $hold_cells} {
            continue
        }
        if {[swap_cell $name [dict get $faster $vt]] ne ""} {
            incr changed
            if {![dict exists $swapped $name]} {
                dict set swapped $name $master
            }
        }
    }
    puts "eco_timing: slew round $round: [llength $pins] pins over the limit, [llength $drivers] drivers, $changed cells faster"
    if {$changed == 0} {
        break
    }
}
puts "eco_timing: [llength [slew_pins]] pins over the slew limit left"
report_state "after the slew rounds"

puts "eco_timing: [dict size $swapped] cells made faster"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
