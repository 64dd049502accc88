# Output port buffers

# Give each output port that a cell other than a buffer drives a buffer of its own at the
# port. Global placement buffers the ports while the scan outputs are still held by tie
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

    # move the driver onto a net of its own, and drive the port from a buffer beside it
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_${name}_in]
    $driver disconnect
    $driver connect $inner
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
