# Take the tree builder's buffers off small gated trees
#
# The tree builder gives every clock net of two or more registers a root and two branch
# buffers, also a gate copy of icg_split.tcl that drives two or four registers a few um away.
# On top run f0a3039e that was 1,533 BUFx12 (358 um2) under the 511 gates of at most 16
# registers, most of them in the band at (60 to 100, 0 to 40) um, whose cells then stood at 87 to
# 91% of each 20 um square, and global routing there did not converge (119 gcells over after 25
# extra iterations). Here each clock gate with at most TOP_UNBUFFER_SINKS registers behind its
# tree drives them itself: the registers go onto the gate's own net, and the tree's buffers and
# dummy loads are removed. Larger gated trees keep their buffers.

set unbuffer_sinks [expr {[info exists ::env(TOP_UNBUFFER_SINKS)] ? $::env(TOP_UNBUFFER_SINKS) : 8}]
set block [ord::get_db_block]

# the tree's buffers and dummy loads, and the registers' clock pins, below a net
proc unbuffer_walk {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match clkload* $name]} {
            lappend buffers $inst
        } elseif {[string match clkbuf* $name] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [unbuffer_walk $output] below_buffers below_sinks
                set buffers [concat $buffers $below_buffers]
                set sinks [concat $sinks $below_sinks]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks]
}

set unbuffered_gates 0
set removed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1014 "cts_unbuffer: [$gate getName] has no GCLK net"
    }
    lassign [unbuffer_walk $net] buffers sinks
    if {[llength $buffers] == 0 || [llength $sinks] > $unbuffer_sinks} {
        continue
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    set nets {}
    foreach buffer $buffers {
        set output [$buffer findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
        odb::dbInst_destroy $buffer
    }
    foreach buffer_net $nets {
        if {[llength [$buffer_net getITerms]] == 0 && [llength [$buffer_net getBTerms]] == 0} {
            odb::dbNet_destroy $buffer_net
        }
    }
    incr unbuffered_gates
    incr removed [llength $buffers]
}
puts "cts_unbuffer: $removed tree buffers and dummy loads removed under $unbuffered_gates clock gates of at most $unbuffer_sinks registers"
