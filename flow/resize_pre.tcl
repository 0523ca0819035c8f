# The flow leaves scan_enable free from here on, so that repair_design buffers its fanout to every
# scan flop and the shift paths get hold repair; sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_enable]

# The enable changes only in shift, whose clocks run at 10 ns, so its setup in the flow counts ten core cycles;
# its hold stays on the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_enable]
set_multicycle_path -hold 9 -from [get_ports scan_enable]
