# Power handshake ports without placement's buffers
#
# pm_req, pm_pgood and pm_ack sit on the north edge, and each path between a port and its
# register in u_power, in the band some 350 um south across the lanes, is bounded by
# set_max_delay 1111 from the clock's edge. Timing-driven global placement buffers these nets
# where it had the registers at that time: on a trial top of commit baa3d21 (top RTL of commit
# 1e935f8 on the views of lane run 179ae00e) pm_req drove 88.6 fF of wire, 630 ps at SS, to a
# buffer at (281.3, 58.1) um, and its synchronizer missed by 32.1 ps after the tree. Those
# buffers are taken out here, before the repair, which buffers the nets again along their way.
# Each buffer's two nets become one, which keeps the port's net. Moving the registers to the
# ports as well met the ports' bounds but drew the ungated registers' tree out to them, and hold
# then missed by 88.1 ps after the repair (runs/top_routing.rst).

set block [ord::get_db_block]

proc pm_unbuffer_loads {block net} {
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
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 945 "pm unbuffer: no net on port $port"
    }
    incr unbuffered [pm_unbuffer_loads $block [$bterm getNet]]
}

# pm_ack: from the port back through buffers to the inverter or register that drives them
set ack_bterm [$block findBTerm pm_ack]
if {$ack_bterm eq "NULL" || [$ack_bterm getNet] eq "NULL"} {
    utl::error FLW 946 "pm unbuffer: no net on port pm_ack"
}
set ack_net [$ack_bterm getNet]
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
if {[$ack_net getFirstOutput] eq "NULL"} {
    utl::error FLW 947 "pm unbuffer: pm_ack has no driver left"
}
puts "pm unbuffer: $unbuffered buffers taken off the nets of pm_req, pm_pgood and pm_ack"
