# Lane power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's supply pins, which
# the top joins from M7. The M5 straps come every 2.16 um: at 5.4 um, sign-off's static drop
# on lane run 437cea2a peaked at 0.41% (VDD) and 0.38% (VSS) against 0.3%, at clock buffers
# 2 to 2.5 um along the thin rails from the nearest strap (runs/lane_ir.rst).
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Upright SRAMs, whose M4 supply bars cross M5 straps of their own at a fifth of the core's
# pitch. With the core's straps alone, one M5 strap of each net crossed a string SRAM, and
# sign-off's static drop peaked at 0.78% at its corner (lane run cf80a464), against 0.3%.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}

# turned SRAMs, whose M4 supply bars run north to south under the M6 straps
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram_turned -layers {M4 M6}

# Rows under a macro's halo. The core's M5 straps stop at the halo's lower edge, so the rail
# on that edge, the upper rail of the row beneath it, reaches no strap across the halo's width
# and is fed along itself from the straps beyond. On lane run 179ae00e a clock leaf buffer in
# that row under u_string_odd.u_ram (VSS rail at 127.44 um, fed from 2.2 um away and more) gave
# sign-off's static drop its worst point, 0.306% on VSS against 0.3%. That part of the row is
# a hard placement blockage, ending at any fixed cell (the row's end caps).
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set under_halo 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set edge [expr {[$box yMin] - $halo}]
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] != $edge || [$row_box xMax] <= $west || [$row_box xMin] >= $east} {
            continue
        }
        set spans [list [list [expr {max($west, [$row_box xMin])}] [expr {min($east, [$row_box xMax])}]]]
        foreach cell [$block getInsts] {
            if {[$cell getPlacementStatus] ne "FIRM" && [$cell getPlacementStatus] ne "LOCKED"} {
                continue
            }
            set cell_box [$cell getBBox]
            if {[$cell_box yMin] >= [$row_box yMax] || [$cell_box yMax] <= [$row_box yMin]} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span x0 x1
                if {[$cell_box xMax] <= $x0 || [$cell_box xMin] >= $x1} {
                    lappend kept $span
                    continue
                }
                if {[$cell_box xMin] > $x0} {
                    lappend kept [list $x0 [$cell_box xMin]]
                }
                if {[$cell_box xMax] < $x1} {
                    lappend kept [list [$cell_box xMax] $x1]
                }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span x0 x1
            odb::dbBlockage_create $block $x0 [$row_box yMin] $x1 [$row_box yMax]
            puts [format "Lane grid: row %s blocked from %.3f to %.3f um under the halo of %s" \
                [$row getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [$macro getName]]
            incr under_halo
        }
    }
}
if {$under_halo == 0} {
    utl::error FLW 940 "Lane grid: no row lies under a macro's halo; the macro placement or the halo has changed"
}
