# Flat timing case constraints

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports in]
set_load 5 [get_ports out]
set_input_delay -clock clk 100 [get_ports in]
set_output_delay -clock clk 100 [get_ports out]
