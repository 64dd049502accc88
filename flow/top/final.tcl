# Final report settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that
# the drop analysis can solve the grid above M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# The final report removes every routing obstruction before it writes the DEF, and stops
# (ODB-1111) at the ones that the database makes itself around the L's notch, which may not
# be removed. Those stay; the others are removed as before.
rename odb::dbObstruction_destroy ::volute_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    ::volute_destroy_obstruction $obstruction
}
