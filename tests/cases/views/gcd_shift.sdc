source /opt/signoff/sdc.tcl

create_clock -name core_clock -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clock]
set_input_delay {*}$outside -max 300 [get_ports {req_msg[*] req_val resp_rdy}]
set_input_delay {*}$outside -min 0 [get_ports {req_msg[*] req_val resp_rdy}]
set_output_delay {*}$outside -max 300 [get_ports {req_rdy resp_msg[*] resp_val}]
set_output_delay {*}$outside -min 0 [get_ports {req_rdy resp_msg[*] resp_val}]
set_input_delay -clock core_clock 0 [get_ports reset]
