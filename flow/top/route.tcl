# Global routing settings

# buffers for output ports driven straight from a flop
source $::env(VOLUTE_ROOT)/flow/common/port_buffers.tcl
if {$port_buffers > 0} {
    detailed_placement
}

# Reserve more of M2 and M3 for pin access in the band, and leave M7 whole: over the lanes it
# is the only layer for the upper lanes' links and the north pins, and it holds no pin.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20

# Leave M6 whole: over the SRAMs it is the only east-west layer, and run 222674a0 overflowed
# there by one or two tracks on 34 to 68 gcells at capacity 6, the 20% reserve taken off.
set_global_routing_layer_adjustment M6 0.0
# With 10% of M7 reserved, the router counted 19.6% of M7 off (872,230 of 1,084,463 tracks'
# resources) and the links that found no M7 column over a lower lane went up the column channel
# and stepped onto M7 at the lane's edge, where no horizontal track is left: on top run f0a3039e
# five of the last seven gcells over were such steps at capacity 0. TOP_GRT_M7_ADJUST sets it.
set_global_routing_layer_adjustment M7 [expr {[info exists ::env(TOP_GRT_M7_ADJUST)] ? $::env(TOP_GRT_M7_ADJUST) : 0.0}]

# A clock gate's own net routes without the tree's non-default rule (double spacing) when it
# drives at most TOP_NDR_LOADS loads. After cts_unbuffer.tcl each small gate copy drives its
# registers itself, and its net kept the rule of a tree's root; 0 keeps the rule on every gate's own net.
set ndr_loads [expr {[info exists ::env(TOP_NDR_LOADS)] ? $::env(TOP_NDR_LOADS) : 8}]
set ndr_kept 0
set ndr_cleared 0
set ndr_gated_tree 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated && [llength [$net getITerms]] - 1 <= $ndr_loads} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
        continue
    }
    # The nets of a tree that a clock gate drives through buffers lose the rule too: on a
    # trial top of commit baa3d21 the repair's incremental global routing stopped with
    # GRT-0183 (heap underflow in 3D maze routing) on clknet_0_u_merge.g_lane[0].g_beat[5].beat_clk,
    # the root net of a beat register's gated tree, after it had dropped the rule on two such
    # nets for congestion (GRT-0273).
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        $net setNonDefaultRule NULL
        incr ndr_gated_tree
    } else {
        incr ndr_kept
    }
}
puts "route: non-default rule taken off $ndr_cleared clock gates' nets of at most $ndr_loads loads and $ndr_gated_tree nets of gated trees, kept on $ndr_kept nets"

# Repair slew to 75% of the limit on the global routes. On run 1fc4f302 the repair after
# global routing met the limit on the global routes' estimate, yet 496 pins were over it on
# the extracted detailed routes, most of them single-load links from the top to the lanes
# (in_data), whose long wires the estimate took as lighter than extraction does. The margin is
# for this stage alone: exported for the whole flow (run c9960184), it held the placement's
# repair to it too, which put in 1,460 buffers where run 1fc4f302's had put 460, and the band's
# cells rose from about 50-55% to 55-60% of each 10 um square; that run's global routing was
# still past 23 extra iterations where run 1fc4f302's had needed 7.
set ::env(SLEW_MARGIN) 25

# No gate cloning and no buffer removal in the repair on the global routes. On the tree of
# commit 8f58d24 the setup repair there stopped the session with signal 11, with no message
# before it, after its 180th iteration; without gate cloning it stopped the same way after its
# 170th; without both it ended (-34.8 ps on 7 endpoints, from -310.8 ps on 998) and the hold
# repair after it reached +6.4 ps at FF, the whole stage in 55 minutes on four threads.
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1

# Give the global router M8 as its top layer, with no capacity. With M7 as its top layer it
# counted little of M7's capacity, and almost none over the lanes, so every link to an upper
# lane overflowed there. M8 stays a power layer: no signal gets a track on it, and
# route_post.tcl takes the layer range back to M7 before detailed routing.
set_routing_layers -clock M4-M8
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# Time the global routes with M2 to M7 at 1.3 times the platform's resistance and 1.1 times its
# capacitance, so that the repair here sees the long nets as extraction does. On run 1fc4f302's
# routed top at SS, the platform's values read -23.7 ps (TNS -0.24 ns) against -91.2 ps
# (TNS -10.5 ns) on the extracted wires, and these read -87.3 ps (TNS -11.0 ns).
set wire_rc_source [open $::env(PLATFORM_DIR)/setRC.tcl]
set wire_rc_layers 0
foreach line [split [read $wire_rc_source] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {$resistance * 1.3}] -capacitance [expr {$capacitance * 1.1}]
        incr wire_rc_layers
    }
}
close $wire_rc_source
if {$wire_rc_layers != 6} {
    utl::error FLW 960 "route.tcl: found $wire_rc_layers of the six layers M2 to M7 in the platform's setRC.tcl"
}
