source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pixel -period 16000 [get_ports clk_pixel]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the two clocks come from unrelated sources, so every crossing is bounded to one core period
# and has no hold check; the gray-coded fifo pointers and the synchronizers carry them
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

# test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# pixel stream, against the clk_pixel pin
set pixel_inputs [get_ports {pixel_valid pixel_data[*] pixel_frame_start pixel_frame_end pixel_line_start pixel_line_end}]
set_input_delay -clock clk_pixel -max 8000 $pixel_inputs
set_input_delay -clock clk_pixel -min 0 $pixel_inputs

# gaze stream, against the mean clock arrival at the registers
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 380 [get_ports gaze_tready]
set_input_delay {*}$outside -min 0 [get_ports gaze_tready]
set_output_delay {*}$outside -max 380 [get_ports {gaze_tvalid gaze_tdata[*] gaze_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {gaze_tvalid gaze_tdata[*] gaze_tlast}]

# resets are asynchronous and enter only the reset synchronizers, which bound them like a crossing
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay -clock clk_pixel 0 [get_ports rst_pixel_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_pixel_n]
set_false_path -hold -from [get_ports rst_pixel_n]

# test ports
set_input_delay -clock clk_core 0 [get_ports {scan_enable test_mode}]

# scan_in and scan_out carry data only in shift, but a false path would leave the first scan flops unconstrained,
# so they keep a bound of 100 ps outside the block, which leaves the chain ends room to sit away from the south edge
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
