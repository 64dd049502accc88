# Volute-RTX power intent
upf_version 2.1

# supplies
create_supply_port VDD
create_supply_port VDD_LANE
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_LANE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_LANE -ports VDD_LANE
connect_supply_net VSS -ports VSS

# domains
# The top, its SRAMs, the clamps and the power controller stay on VDD. The lanes are
# hardened blocks whose VDD pins are joined to VDD_LANE.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANE -primary_power_net VDD_LANE -primary_ground_net VSS
connect_supply_net VDD_LANE -ports {u_lane0/VDD u_lane1/VDD u_lane2/VDD u_lane3/VDD}
connect_supply_net VSS -ports {u_lane0/VSS u_lane1/VSS u_lane2/VSS u_lane3/VSS}

# supply states
# VDD_LANE is switched outside the block by the power manager. Both rails are at 0.63 V at
# the slow corner, 0.7 V typical and 0.77 V fast.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_LANE -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GROUND 0}
create_pst volute_rtx_states -supplies {VDD VDD_LANE VSS}
add_pst_state lanes_on -pst volute_rtx_states -state {ON ON GROUND}
add_pst_state lanes_off -pst volute_rtx_states -state {ON OFF GROUND}

# isolation
# The clamps are placed in the RTL (rtx_clamp) as one AND2x2 cell per lane output and one
# OR2x2 cell for sts_idle, so the strategies describe cells that already exist and none is
# inserted. The clamps close while the clamp enable register of rtx_power (net clamp_open)
# is 0. In scan test, scan_mode also opens them, and scan runs only with VDD_LANE on.
set_isolation lane_outputs -domain PD_LANE -applies_to outputs -clamp_value 0 \
    -isolation_signal clamp_open -isolation_sense low -location parent
set_isolation lane_outputs -domain PD_LANE -update \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation lane_idle -domain PD_LANE \
    -elements {u_lane0/sts_idle u_lane1/sts_idle u_lane2/sts_idle u_lane3/sts_idle} \
    -clamp_value 1 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_open -isolation_sense low -location parent
use_interface_cell lane_output_clamps -domain PD_LANE -strategy lane_outputs \
    -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell lane_idle_clamps -domain PD_LANE -strategy lane_idle \
    -lib_cells {OR2x2_ASAP7_75t_R}

# Lane inputs come from PD_TOP, which is on whenever a lane is, so they need no isolation.
# The power controller holds lane_rst_n low while VDD_LANE comes up and releases it only
# after the clamps have opened.
set_isolation lane_inputs -domain PD_LANE -applies_to inputs -no_isolation

# level shifters
# Both rails run at the same voltage in every state.
set_level_shifter lane_same_voltage -domain PD_LANE -applies_to both -no_shift
