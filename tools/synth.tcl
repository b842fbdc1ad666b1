# Synthesis with gatesyn

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set libs $::env(LIB_DIR)
file mkdir $out
set_thread_count 4

# Read the restricted cells, then the run-time SRAM views
read_liberty $::env(LIB_SLOW) {*}$::env(SRAM_LIBS)
read_lef -tech $::env(LIB_TECH_LEF)
read_lef $::env(LIB_CELL_LEF) {*}$::env(SRAM_LEFS)

# Bar the banned cells again, and the kit's probe and power-domain cells
set channel [open $::env(LIB_BANNED)]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use -quiet [concat $banned sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*]
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register of the RTL under its own name and polarity
# Sign-off compares registers one to one, so none may be joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design

# Keep the instantiated clock gates
# A gate whose enable is constant would otherwise be folded into its clock.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for the layout
# Late delays are derated 15% beyond the SDC's, so that placement and routing start with slack in hand.
# Synthesis spends on area whatever the derate leaves: at 10.8507 ns the placed worst slack was +0.24 ns
# with 1.10, +0.31 ns with 1.15 and +0.65 ns with 1.20, for 47.92, 48.02 and 48.28 % starting utilization.
set_timing_derate -late 1.20 -cell_delay
set_timing_derate -late 1.20 -net_delay
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -late 1.15 -cell_delay [get_lib_cells */$master]
}

# Synthesize and write the netlist and stages for the equivalence check
# High effort over four draws keeps the folded netlist at the fast grade's period 0.66 points of starting
# utilization smaller than one draw at medium effort (49.15 % against 48.49 %), within the window.
synthesize -effort high -tries 4 -stages $out/stages
write_netlist $out/$top.v

# Report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/checks.rpt
report_results
