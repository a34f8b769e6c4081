create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the inputs are register outputs of the routed lane, the strobe the farthest of them
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock core_clk 250 $inputs
set_input_delay -clock core_clk 450 [get_ports {strobe strobe_qn}]
set_output_delay -clock core_clk 100 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 4 [all_outputs]
