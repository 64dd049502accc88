# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set band $::env(TOP_BAND_HEIGHT)
set notch_x $::env(TOP_NOTCH_X)

# Return the instances of one master, sorted by name.
proc instances_of {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 911 "macros: found [llength $found] instances of $master_name, expected $count"
    }
    return [lsort $found]
}

# Place one macro with its lower-left corner at x y, and fix it.
proc place_at {block name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "macros: %-32s %-4s at %8.3f %8.3f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# lanes, pins south to the band or the row channel
set lanes [instances_of $block volute_lane 4]
foreach {name x y} $::env(TOP_LANE_ORIGINS) {
    if {$name ni $lanes} {
        utl::error FLW 912 "macros: no lane instance $name"
    }
    place_at $block $name $x $y R0
}

# Staging SRAMs as a mirrored pair over the write stream pins. Their pin edges face
# the channel between them, where the staging and write stream registers sit. Both
# corridors that they leave in the band, below and above them, are needed for the runs that
# cross them: with the pair at 2.16 um (one corridor of ten um) and the descriptor gap at
# 12 um, global routing overflowed on 1,700 gcells at the SRAMs' west edges, against 34 to
# 68 in run 222674a0 with this placement.
set staging [instances_of $block fakeram7_64x256 2]
set staging_width [expr {[[[$block findInst [lindex $staging 0]] getMaster] getWidth] / double($dbu)}]
set staging_channel 16.0
set staging_y 6.0
set east_x [expr {$notch_x - 2.0 - $staging_width}]
set west_x [expr {$east_x - $staging_channel - $staging_width}]
place_at $block [lindex $staging 0] $west_x $staging_y MY
place_at $block [lindex $staging 1] $east_x $staging_y R0

# Descriptor table west of the pair, pins facing the look-up logic of rtx_outbuf
set descriptor [instances_of $block fakeram7_128x64 1]
set descriptor_width [expr {[[[$block findInst $descriptor] getMaster] getWidth] / double($dbu)}]
place_at $block $descriptor [expr {$west_x - 6.0 - $descriptor_width}] $staging_y R0

# Master schema store at the east end of the band, pins facing the ingest logic
set schema [instances_of $block fakeram_256x64 1]
set schema_master [[$block findInst $schema] getMaster]
set schema_width [expr {[$schema_master getWidth] / double($dbu)}]
set schema_height [expr {[$schema_master getHeight] / double($dbu)}]
place_at $block $schema [expr {$die_width - 2.0 - $schema_width}] [expr {($band - $schema_height) / 2.0}] R0

# every macro fixed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
    }
}
