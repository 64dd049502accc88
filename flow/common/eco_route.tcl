# Routing repair: the violations that detailed routing left
#
# Detailed routing stops after a set number of iterations and saves its database as
# 5_2_route_drt.odb, with its violations in 5_route_drc.rpt. This stage reads both, removes
# the wires of every signal net that a violation names, routes them again with the detailed
# router on the routed database, and repeats on the violations left, each round with another
# seed, for at most ECO_ROUNDS rounds. It saves 5_2_route_eco.odb for the timing repair, and writes the
# violations left to 5_route_eco_drc.rpt. A violation that names no signal net, or a report
# that can't be read, stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set iterations [expr {[info exists ::env(ECO_ITERATIONS)] ? $::env(ECO_ITERATIONS) : 8}]

source [file join [file dirname [info script]] drc_report.tcl]

proc report_violations {violations label} {
    puts "eco: $label: [llength $violations] violations"
    foreach violation $violations {
        puts [format "eco:   %-22s %-3s %s  %s" [dict get $violation type] [dict get $violation layer] \
            [dict get $violation box] [concat [dict get $violation nets] [dict get $violation insts]]]
    }
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set violations [read_violations $report]
report_violations $violations "after detailed routing"

for {set round 1} {$round <= $rounds && [llength $violations] > 0} {incr round} {
    set nets [violation_nets $block $violations]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round: routing [llength $nets] nets again: $nets"
    detailed_route -output_drc $eco_report -droute_end_iter $iterations -or_seed [expr {$round + 1}] \
        -verbose 1
    set violations [read_violations $eco_report]
    report_violations $violations "after round $round"
}

if {![design_is_routed]} {
    utl::error FLW 966 "eco: the design has unrouted nets"
}
# With no round run, the detailed router's report stands, over any left by an earlier run.
if {$round == 1} {
    file copy -force $report $eco_report
}
puts "eco: [llength $violations] violations left"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
