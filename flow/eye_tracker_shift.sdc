source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pixel -period 10000 [get_ports clk_pixel]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the tester drives both clocks, but the functional crossings between them stay bounded as in func
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pixel]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pixel]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pixel] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pixel] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have only a typical view, so their own derate is doubled
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeram7_256x256}]

# shift: every scan flop takes its neighbour and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]

# the tester holds test_mode high for the whole test
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan chains 0 to 7 run on clk_core and chain 8 on clk_pixel, so each port is timed against the clock of its own chain
set core_outside [at_mean_arrival clk_core]
set pixel_outside [at_mean_arrival clk_pixel]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$pixel_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$pixel_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pixel_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$pixel_outside -min 0 [get_ports {scan_out[8]}]

# resets are asynchronous and enter only the reset synchronizers, which bound them like a crossing
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay -clock clk_pixel 0 [get_ports rst_pixel_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_pixel_n]
set_false_path -hold -from [get_ports rst_pixel_n]

# functional ports keep their budgets, scaled to the shift period
set pixel_inputs [get_ports {pixel_valid pixel_data[*] pixel_frame_start pixel_frame_end pixel_line_start pixel_line_end}]
set_input_delay {*}$pixel_outside -max 5000 $pixel_inputs
set_input_delay {*}$pixel_outside -min 0 $pixel_inputs
set_input_delay {*}$core_outside -max 3800 [get_ports gaze_tready]
set_input_delay {*}$core_outside -min 0 [get_ports gaze_tready]
set_output_delay {*}$core_outside -max 3800 [get_ports {gaze_tvalid gaze_tdata[*] gaze_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {gaze_tvalid gaze_tdata[*] gaze_tlast}]
set_input_delay -clock clk_core 0 [get_ports {scan_enable test_mode}]
