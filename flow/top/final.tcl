# Final report settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that
# the drop analysis can solve the grid above M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
