# Power handshake registers at their ports
#
# pm_req, pm_pgood and pm_ack sit on the north edge, and each path between a port and its
# register is bounded by set_max_delay 1111 from the clock's edge. Timing-driven placement
# puts u_power in the band, about 350 um south of the ports, across the lanes, where no
# buffer can stand: on a trial top of commit baa3d21, placed on the views of lane run
# 179ae00e, pm_req drove 88.6 fF of wire to its first buffer, 630 ps at SS, and its
# synchronizer missed by 32.1 ps after the tree. Here the two synchronizers' registers and the
# register that drives pm_ack move to the north end of the column channel between u_lane0 and
# u_lane1, just under the ports; the synchronized levels then cross to u_power as paths of one
# core period between registers, which the repair buffers. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set west_lane [$block findInst u_lane0]
set east_lane [$block findInst u_lane1]
if {$west_lane eq "NULL" || $east_lane eq "NULL"} {
    utl::error FLW 945 "sync place: no u_lane0 or u_lane1"
}
set channel_west [[$west_lane getBBox] xMax]
set channel_east [[$east_lane getBBox] xMin]
set channel_top [expr {min([[$west_lane getBBox] yMax], [[$east_lane getBBox] yMax])}]
set x [expr {(($channel_west + $channel_east) / 2 / $site_width) * $site_width}]

# Take out the buffers that timing-driven global placement put on the three ports' nets, where
# it had placed their registers: they would keep the nets' way through the band. The repair
# that follows buffers the nets again from their new places. Each buffer's two nets become
# one, which keeps the port's net.
proc sync_unbuffer {block net} {
    set removed 0
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL"} {
                continue
            }
            set keep [expr {[llength [$output getBTerms]] > 0 ? $output : $input}]
            set drop [expr {$keep eq $output ? $input : $output}]
            odb::dbInst_destroy $inst
            foreach other [$drop getITerms] {
                $other disconnect
                $other connect $keep
            }
            odb::dbNet_destroy $drop
            incr removed
            lappend queue $keep
            break
        }
    }
    return $removed
}
set unbuffered 0
foreach port {pm_req pm_pgood} {
    incr unbuffered [sync_unbuffer $block [[$block findBTerm $port] getNet]]
}
# pm_ack: from the port back through buffers to the inverter or register that drives them
set ack_net [[$block findBTerm pm_ack] getNet]
while {1} {
    set driver [$ack_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    foreach other [$input getITerms] {
        $other disconnect
        $other connect $ack_net
    }
    odb::dbNet_destroy $input
    incr unbuffered
}
puts "sync place: $unbuffered buffers taken off the nets of pm_req, pm_pgood and pm_ack"

# the registers: each synchronizer's two stages, and the flop that drives pm_ack
set registers {}
foreach pattern {u_power.u_sync_req.meta* u_power.u_sync_req.q* u_power.u_sync_pgood.meta* u_power.u_sync_pgood.q*} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 946 "sync place: [llength $found] registers match $pattern, expected 1"
    }
    lappend registers [lindex $found 0]
}
# through the buffers that placement put on the port's net and the inverter after the
# register's QN, which moves with it
set ack_net [[$block findBTerm pm_ack] getNet]
set ack_driver [$ack_net getFirstOutput]
set ack_inverters {}
while {$ack_driver ne "NULL" && [regexp {^(BUF|INV)} [[[$ack_driver getInst] getMaster] getName] kind]} {
    if {$kind eq "INV"} {
        lappend ack_inverters [$ack_driver getInst]
    }
    set ack_driver [[[[$ack_driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$ack_driver eq "NULL" || [[$ack_driver getInst] findITerm CLK] eq "NULL"} {
    utl::error FLW 947 "sync place: pm_ack is not driven by a register"
}
lappend registers [$ack_driver getInst] {*}$ack_inverters

# one row each (the inverter too), from two rows under the lanes' top edge downwards
set row 2
foreach inst $registers {
    set y [expr {(($channel_top - $row * $row_height) / $row_height) * $row_height}]
    $inst setLocation $x $y
    puts [format "sync place: %s to (%.3f, %.3f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr row
}
