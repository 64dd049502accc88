# Lane macro placement

# Every SRAM pin is an M4 stub on one long edge, and M4 runs east to west, so the macros
# stand upright (R0 or MY) with that edge facing the logic. A turned macro puts the stubs
# across the M4 tracks, where the router finds no access point.
#
# The program SRAM and the fixed-width pair stand in a column on the west edge with their
# pins to the east. The string pair stands on the north edge: the even macro with its pins
# to the east, the odd one in the north-east corner with its pins to the west, so that both
# face the logic between them. Every macro keeps clear of the south edge and its pins.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# M4 tracks, on which the pin stubs must lie
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

# Find the macros by master and by the wrapper that holds them.
proc lane_macros {master pattern} {
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name == $master" $pattern] {
        lappend found [sta::sta_to_db_inst $cell]
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set program [lane_macros fakeram7_256x32 *]
set fixed_pair [lane_macros fakeregfile_128x64 *u_fixed_*]
set string_pair [lane_macros fakeregfile_128x64 *u_string_*]
if {[llength $program] != 1 || [llength $fixed_pair] != 2 || [llength $string_pair] != 2} {
    utl::error FLW 911 "Lane macros: expected one program SRAM and two of each column pair, found [llength $program], [llength $fixed_pair] and [llength $string_pair]."
}

# Check that every signal pin of a placed macro lies on an M4 track.
proc lane_pins_on_track {inst origin pitch} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $origin) % $pitch != 0} {
            return 0
        }
    }
    return 1
}

# Place a macro with its top edge at or below top, on the highest row that puts its pins on
# M4 tracks. Eight rows span a whole number of M4 pitches, so one of them does.
proc lane_place_macro {inst x top orient} {
    upvar core_bottom core_bottom row_height row_height m4_origin m4_origin m4_pitch m4_pitch
    set height [[$inst getMaster] getHeight]
    set y [expr {$core_bottom + ($top - $height - $core_bottom) / $row_height * $row_height}]
    $inst setOrient $orient
    for {set step 0} {$step < 8} {incr step} {
        $inst setLocation $x [expr {$y - $step * $row_height}]
        if {[lane_pins_on_track $inst $m4_origin $m4_pitch]} {
            $inst setPlacementStatus FIRM
            puts [format "Lane macros: %s at (%.3f, %.3f) %s" [$inst getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] $orient]
            return [lindex [$inst getLocation] 1]
        }
    }
    utl::error FLW 914 "Lane macros: no row puts the pins of [$inst getName] on M4 tracks."
}

# west column, from the north-west corner down
set top $core_top
foreach inst [concat $program $fixed_pair] {
    set y [lane_place_macro $inst $core_left $top MY]
    set top [expr {$y - $halo}]
}
if {$top < $core_bottom + ($core_top - $core_bottom) / 10} {
    utl::error FLW 912 "Lane macros: the west column reaches within a tenth of the core height of the south edge."
}

# Stand the string pair on the north edge. The free width east of the column is split so
# that a third lies in front of the program SRAM's pins and two thirds between the string
# macros, which have three times as many pins.
lassign $string_pair string_even string_odd
set macro_width [[$string_odd getMaster] getWidth]
set column_right [expr {$core_left + [[[lindex $program 0] getMaster] getWidth]}]
set free_width [expr {$core_right - $column_right - 2 * $macro_width}]
if {$free_width < 6 * $halo} {
    utl::error FLW 913 "Lane macros: the core is too narrow for the north row."
}
set even_x [expr {$column_right + $free_width / 3}]
set odd_x [expr {$core_right - $macro_width}]
lane_place_macro $string_even [expr {$core_left + ($even_x - $core_left) / $site_width * $site_width}] $core_top MY
lane_place_macro $string_odd [expr {$core_left + ($odd_x - $core_left) / $site_width * $site_width}] $core_top R0
