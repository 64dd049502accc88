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
