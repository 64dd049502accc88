# Volute-RTX functional constraints

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, since their views are typical only.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Hold scan off, so that the clamps follow their enable register alone. The tester keeps
# scan_in at 0 outside scan test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# input stream
set axis_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 500 $axis_inputs
set_input_delay {*}$core_outside -min 0 $axis_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# write stream
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_strb[*] wr_last}]
set_output_delay {*}$core_outside -max 555 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs
set_input_delay {*}$core_outside -max 555 [get_ports wr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wr_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# power manager handshake
# pm_req and pm_pgood change at any time and enter two-flop synchronizers, and the power
# manager samples pm_ack on its own clock. Each path is held to one core period, so that
# the synchronizer sees the edge within a cycle, and hold has no meaning on it.
# Launch them at the clock's edge, with no reference pin, since the path's bound leaves clock
# latency out and a register's arrival would eat into it.
set_input_delay -clock core_clk 0 [get_ports {pm_req pm_pgood}]
set_output_delay {*}$core_outside 0 [get_ports pm_ack]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {pm_req pm_pgood}]
set_false_path -hold -from [get_ports {pm_req pm_pgood}]
set_max_delay 1111 -ignore_clock_latency -to [get_ports pm_ack]
set_false_path -hold -to [get_ports pm_ack]

# resets
# core_rst_n and apb_rst_n assert asynchronously and are released through reset
# synchronizers in their own clocks. The port paths are bounded like the other
# asynchronous inputs, and hold is dropped for the same reason.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# clock domain crossings
# core_clk and apb_clk are asynchronous. Every crossing goes through a handshake
# synchronizer whose data is held until the other side acknowledges, so each path is held
# to one core period and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# scan ports
# scan_out is observed only in scan_shift, where it is timed at 10 ns, so its setup is cut
# here and its hold kept.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core_outside 0 $core_scan_out
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[10]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
