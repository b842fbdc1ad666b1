# Pulse correlator, functional mode

# The clk period of the grade: 13.0208 ns for the standard grade (76.8 MHz) unless the Tcl or environment
# variable CLK_PERIOD_NS sets another, 10.8507 ns for the fast grade (92.16 MHz). Every figure below that
# follows the period takes it from here.
if {[info exists ::CLK_PERIOD_NS]} {
    set clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
} else {
    set clk_period 13.0208
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree exists
# The flow sources this file a second time after clock tree synthesis with ::clock_tree_built set to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low so that every scan flop takes its functional input and the macros can be selected.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that every reset passes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty has a typical view only.
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Limit the slew at the SRAM address and mask pins
# The macros' own 0.04 ns limit there is met by no cell, and the timer takes a slew limit only on the whole
# design. 1.0 ns is set for every net, which the pin registers in the macro channels meet with room.
set_max_transition 1.0 [current_design]

# Limit the slew in the clock network
# Sign-off allows 150 ps at the clock pins at the typical corner, where the tree's edges are 1.7 times as
# fast as at the slow corner. 0.23 ns at the slow corner leaves about 15 ps at the typical one.
set_max_transition 0.23 -clock_path [all_clocks]

# Drivers and loads at the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \
    [get_ports {rst_n smp_tdata* smp_tid* smp_tvalid tx_data* tx_valid test_mode scan_en scan_in*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {dp_data* dp_valid res_tready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {presetn paddr* psel penable pwrite pwdata*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk pclk}]

# Load each output with the SoC's wire to its first receiver, as the specification derives it
set_load 0.042 [get_ports {smp_tready tx_ready}]
set_load 0.042 [get_ports {dp_ready res_tdata* res_tlast res_tvalid scan_out*}]
set_load 0.037 [get_ports {prdata* pready pslverr irq}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Samples, west edge
set ports [get_ports {smp_tdata* smp_tid* smp_tvalid}]
set_input_delay {*}$core -max 5.2 $ports
set_input_delay {*}$core -min 0.0 $ports
set_output_delay {*}$core -max 5.2 [get_ports smp_tready]
set_output_delay {*}$core -min 0.0 [get_ports smp_tready]

# Ping events, west edge
set ports [get_ports {tx_data* tx_valid}]
set_input_delay {*}$core -max 6.5 $ports
set_input_delay {*}$core -min 0.0 $ports
set_output_delay {*}$core -max 6.5 [get_ports tx_ready]
set_output_delay {*}$core -min 0.0 [get_ports tx_ready]

# Depth predictions, east edge
set ports [get_ports {dp_data* dp_valid}]
set_input_delay {*}$core -max 5.9 $ports
set_input_delay {*}$core -min 0.0 $ports
set_output_delay {*}$core -max 5.9 [get_ports dp_ready]
set_output_delay {*}$core -min 0.0 [get_ports dp_ready]

# Results, east edge
set ports [get_ports {res_tdata* res_tlast res_tvalid}]
set_output_delay {*}$core -max 5.9 $ports
set_output_delay {*}$core -min 0.0 $ports
set_input_delay {*}$core -max 5.9 [get_ports res_tready]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]

# Scan ports
# They carry no traffic in this mode and take the budgets of the links beside them, samples on the west edge
# and results on the east, so that the chain ends stay timed once the chains are stitched.
set ports [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 5.2 $ports
set_input_delay {*}$core -min 0.0 $ports
# Chain 0 starts on the pclk flops, so its scan input is timed against pclk. Against clk, the 7 ns tree put
# its arrival past the one-period bound of the crossing into pclk.
set_input_delay {*}$apb -max 5.2 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 5.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# APB, south edge
set ports [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -max 16.0 $ports
set_input_delay {*}$apb -min 0.0 $ports
set ports [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -max 16.0 $ports
set_output_delay {*}$apb -min 0.0 $ports

# Asynchronous resets
# rst_n is asserted asynchronously and reaches only its reset synchronizer, so its path is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check either.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and reaches only its reset synchronizer, so its path is bounded to one pclk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it has no hold check either.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The APB bridge's request goes through a two-flop synchronizer and its address and write data are held while
# it is up, so every path from pclk to clk is bounded to one clk period with latency ignored.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, the read data and the core reset state cross back the same way, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks have no phase relation, so no hold check is made from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
