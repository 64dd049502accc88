# Clock tree preparation

# Give the clock gates whose few registers lie far apart a copy for each group of them
source $::env(VOLUTE_ROOT)/flow/top/icg_split.tcl

# Estimate clock wires on M5, which has less than half the resistance of the platform's
# default clock wire.
set_wire_rc -clock -layer M5

# Take the SRAM and lane clock pins off their clock nets. The tree builder would put both
# on one macro tree with the clock gates, which clocked the SRAMs long before the flops and
# pushed the flops to 640 ps behind the lanes' insertion delay. cts.tcl hangs the SRAMs on
# the register tree and gives the lanes a tree of their own once the flops' tree is built.
set block [ord::get_db_block]
set ::top_sram_clock_pins {}
set ::top_lane_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin_name [expr {[$master getName] eq "volute_lane" ? "core_clk" : "clk"}]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 951 "clock: [$inst getName]/$pin_name is not connected"
    }
    if {$pin_name eq "core_clk"} {
        lappend ::top_lane_clock_pins [list $iterm [$net getName]]
    } else {
        lappend ::top_sram_clock_pins [list $iterm [$net getName]]
    }
    $iterm disconnect
}
if {[llength $::top_sram_clock_pins] != 4 || [llength $::top_lane_clock_pins] != 4} {
    utl::error FLW 952 "clock: found [llength $::top_sram_clock_pins] SRAM and\
        [llength $::top_lane_clock_pins] lane clock pins, expected 4 of each"
}
puts "clock: 4 SRAM and 4 lane clock pins held off the tree"
