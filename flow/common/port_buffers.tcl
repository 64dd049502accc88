# Output port buffers

# Give each output port that a cell other than a buffer drives a buffer of its own at the
# port, which drives the port alone. Global placement buffers the ports while the scan outputs are still held by tie
# cells, so the scan stitch leaves the last flop of a chain on its port.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }

    # Move the driver and every other cell pin of the net onto a net of their own, and drive the
    # port alone from a buffer beside it. A buffer that drove the logic's loads too would take
    # them to the port and back: on top run 1fc4f302 the last flop of a scan chain reached its
    # logic through its port buffer at the die's edge, 680 to 700 ps at SS.
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_${name}_in]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "port buffers: [$bterm getName], driven by [[$driver getInst] getName]"
    incr port_buffers
}
global_connect
puts "port buffers: $port_buffers added"
