# Flat design in sta

proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

proc flat_require {path} {
    if {![file isfile $path]} {
        error "flat: no file $path"
    }
    return $path
}

set ::flat_start [clock seconds]
proc flat_elapsed {} {
    return "[expr {[clock seconds] - $::flat_start}] s"
}

# read the corner's libraries
catch {suppress_msg 1212}
foreach library [flat_setting FLAT_LIBS] {
    read_liberty [flat_require $library]
}

# link the top with the lane's netlist behind every lane instance
read_verilog [flat_require [flat_setting FLAT_LANE_NETLIST]]
read_verilog [flat_require [flat_setting FLAT_TOP_NETLIST]]
link_design [flat_setting FLAT_TOP]
set ::flat_lanes [get_cells -quiet -filter "ref_name == [flat_setting FLAT_LANE]" *]
if {[llength $::flat_lanes] != [flat_setting FLAT_LANES]} {
    error "flat: [llength $::flat_lanes] instances of [flat_setting FLAT_LANE] in the top, expected [flat_setting FLAT_LANES]"
}
set ::flat_lane_names [lsort [lmap lane $::flat_lanes {get_full_name $lane}]]
foreach lane $::flat_lane_names {
    if {![llength [get_cells -quiet $lane/*]]} {
        error "flat: $lane is empty; the lane's netlist did not link behind it"
    }
}
puts "flat: lanes $::flat_lane_names"

# Fail on a cell that no library holds. Taps and fill have no timing view and may stay black boxes.
set unknown {}
foreach reference [lsort -unique [lmap cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {get_property $cell ref_name}]] {
    if {[string match TAPCELL* $reference] || [string match FILLER* $reference] || [string match DECAP* $reference]} {
        continue
    }
    if {![llength [get_lib_cells -quiet */$reference]]} {
        lappend unknown $reference
    }
}
if {[llength $unknown]} {
    error "flat: no library holds [join $unknown {, }]"
}
puts "flat: [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] leaf instances"

# Read the top's parasitics first, then each lane copy's. A lane's port net joins the network of
# the top's net only when that network exists already, and a top net read later replaces the
# lane's part, so that every net across the boundary would lose its wire inside the lane.
puts "flat: parasitics, [flat_elapsed]"
read_spef [flat_require [flat_setting FLAT_TOP_SPEF]]
set lane_spef [flat_require [flat_setting FLAT_LANE_SPEF]]
foreach lane $::flat_lane_names {
    read_spef -path $lane $lane_spef
}

# Fail on a driver with loads that neither SPEF annotates, or whose network misses a load. The
# tree's dummy loads drive nothing and stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part eq "" ? "none" : "partial"}]
        puts "flat: $line"
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "partial"} {
        incr partial
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat: cannot read the annotation report line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "flat: [llength $missing] drivers with loads have no parasitics, among them [lrange $missing 0 4]"
}
if {$partial} {
    error "flat: $partial lines of drivers and loads outside their parasitic networks"
}

# Count the mean clock arrival over the top's own registers, since the top's SDC budgets its
# ports from them and the top's own sign-off sees the lanes as blocks. Without this the lanes'
# registers, deeper in the tree, would move the reference pins of every port budget.
proc flat_top_registers_only {command code result operation} {
    if {![string match */sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::every_latency] ne ""} {
        return
    }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [every_latency $skip] {
            dict for {pin corners} $pins {
                set name [sta::get_full_name $pin]
                if {[lindex [split $name /] 0] ni $::flat_lane_names} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
trace add execution source leave flat_top_registers_only

# read the mode's constraints with the tree built
puts "flat: constraints, [flat_elapsed]"
set ::clock_tree_built 1
source [flat_require [flat_setting FLAT_SDC]]
trace remove execution source leave flat_top_registers_only
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "flat: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
    }
}

# Derate every SRAM by 10%, as each level's SDC does, since their views are typical only. The
# top's SDC names only its own SRAMs, and the lane's are flat here too.
foreach sram [flat_setting FLAT_SRAMS] {
    set cells [get_lib_cells -quiet */$sram]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
puts "flat: design read, [flat_elapsed]"
puts "flat: mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER), [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
