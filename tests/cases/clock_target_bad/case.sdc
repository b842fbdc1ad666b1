# Hand-written test input: clock target case

create_clock -name clk -period 13.0208 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_max_transition 1.5 -clock_path [all_clocks]

set_input_delay -clock clk 2.0 [get_ports d]
set_output_delay -clock clk 2.0 [get_ports q]
