# Power via trim, after pdngen
#
# Where a channel's M7 stripe starts 0.025 um inside an M8 strap, pdngen puts a V7 array
# of 0.032 um cuts into that overlap, which leaves each cut 0.007 um outside the strap: the
# deck's V7.AUX.1 marks 55 of them in a fifth of the die (top run 1fc4f302, 54 vias at
# y = 226.07 um along the channel between the lane rows). Such a via joins little metal, and
# the stripe has others along its length. Every via on V7 and V8 whose cuts are not inside a
# stripe of its net on both of its metal layers is removed here; the count goes to the log.
# Vias below M7 land on macro pins and stacked pads, which are not stripes, and are left.
proc top_pdn_trim_vias {} {
    set block [ord::get_db_block]
    set removed 0
    set checked 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set stripes [dict create]
        set vias {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                } else {
                    dict lappend stripes [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box $vias {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                continue
            }
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            if {[lsearch -exact {M7 M8} $bottom] < 0} {
                continue
            }
            incr checked
            lassign [$box getViaXY] x y
            set outside ""
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] ne "CUT"} {
                    continue
                }
                set cut_x0 [expr {[$shape xMin] + $x}]
                set cut_y0 [expr {[$shape yMin] + $y}]
                set cut_x1 [expr {[$shape xMax] + $x}]
                set cut_y1 [expr {[$shape yMax] + $y}]
                foreach layer [list $bottom $top] {
                    set inside 0
                    if {[dict exists $stripes $layer]} {
                        foreach rect [dict get $stripes $layer] {
                            lassign $rect x0 y0 x1 y1
                            if {$cut_x0 >= $x0 && $cut_y0 >= $y0 && $cut_x1 <= $x1 && $cut_y1 <= $y1} {
                                set inside 1
                                break
                            }
                        }
                    }
                    if {!$inside} {
                        set outside $layer
                        break
                    }
                }
                if {$outside ne ""} {
                    break
                }
            }
            if {$outside ne ""} {
                puts [format "pdn: %s via %s at %.3f %.3f removed, a cut outside its %s stripe" \
                    [$net getName] [$via getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $outside]
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    if {$checked == 0} {
        utl::error FLW 1001 "pdn: no vias on V7 or V8 to check"
    }
    puts "pdn: $removed of $checked vias on V7 and V8 removed"
}

top_pdn_trim_vias
