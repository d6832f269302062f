# Kutno-EDG constraints shared by the modes, after the clocks and case analysis

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Electrical limits and the surroundings of every port, clocks included
set_max_fanout 8 [current_design]
# The SRAM views give A_DOUT a limit of 6.4e-14 pF, which is 64 fF written in farads, so
# we hold those pins to 64 fF instead.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT[*]}]
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Cameras
set camera_inputs [get_ports {cam*_valid cam*_data[*] cam*_last}]
set camera_outputs [get_ports cam*_ready]
set_input_delay {*}$core_clock -max 3.3 $camera_inputs
set_input_delay {*}$core_clock -min 0.0 $camera_inputs
set_output_delay {*}$core_clock -max 3.3 $camera_outputs
set_output_delay {*}$core_clock -min 0.0 $camera_outputs

# Record stream
set record_inputs [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_input_delay {*}$core_clock -max 4.2 $record_inputs
set_input_delay {*}$core_clock -min 0.0 $record_inputs
set_output_delay {*}$core_clock -max 4.2 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports, chains 0 to 7 on clk and chain 8 on pclk, with a quarter period for the tester
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set apb_scan_budget [expr {0.25 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan
set_input_delay {*}$core_clock -min 0.0 $core_scan
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
# rst_n and presetn are asserted asynchronously and carry no input delay. This bound keeps the
# assertion within a clk period at every flop that they reach, in shift the whole block.
set_max_delay 8.0 -from [get_ports {rst_n presetn}]
# In operation the synchronizers time the release, and in shift the tester holds the resets
# still, so the ports need no removal check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Register crossing between pclk and clk
set request_launch [get_pins u_apb.cross_request_reg/CLK]
set request_capture [get_pins u_regs.u_request_sync.sync_stage1_reg/D]
set acknowledge_launch [get_pins u_regs.cross_acknowledge_reg/CLK]
set acknowledge_capture [get_pins u_apb.u_acknowledge_sync.sync_stage1_reg/D]
set command_launch [get_pins {u_apb.cross_address*_reg/CLK u_apb.cross_write_reg/CLK u_apb.cross_write_data*_reg/CLK}]
set command_capture [get_pins u_regs.command_*_reg/D]
set response_launch [get_pins {u_regs.cross_read_data*_reg/CLK u_regs.cross_error_reg/CLK}]
set response_capture [get_pins {u_apb.prdata*_reg/D u_apb.pslverr_reg/D}]

# The request enters a two-flop synchronizer. The bound keeps its wire below one clk period.
set_max_delay 8.0 -ignore_clock_latency -from $request_launch -to $request_capture
# The request is asynchronous to clk, so its first synchronizer stage has no hold check.
set_false_path -hold -from $request_launch -to $request_capture

# The acknowledge enters a two-flop synchronizer. The bound keeps its wire below one clk period.
set_max_delay 8.0 -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_capture
# The acknowledge is asynchronous to pclk, so its first synchronizer stage has no hold check.
set_false_path -hold -from $acknowledge_launch -to $acknowledge_capture

# The command bundle is loaded before the request rises and is taken two clk edges after the
# request is synchronized. A bound below one clk period keeps every bit settled by then.
set_max_delay 8.0 -ignore_clock_latency -from $command_launch -to $command_capture
# The command bundle holds still while the core takes it, so it has no hold check.
set_false_path -hold -from $command_launch -to $command_capture

# The response bundle is loaded before the acknowledge rises and is taken two pclk edges after
# the acknowledge is synchronized. The same bound leaves it settled with a pclk period to spare.
set_max_delay 8.0 -ignore_clock_latency -from $response_launch -to $response_capture
# The response bundle holds still while the APB side takes it, so it has no hold check.
set_false_path -hold -from $response_launch -to $response_capture
