# Global routes and repairs of the routing stage, before detailed routing

read_stage 3_cts both
source [file join [file dirname [info script]] antenna.tcl]
drop_diode_gate_area
set ::clock_tree_built 1
set_timing
estimate_as_extracted
unset_case_analysis [get_ports $scan_enable_port]
set_macro_hold_uncertainty
set_dont_use $dont_use
pad_cells

# Route globally, then repair on the global routes
# The global router's layer adjustments leave it short of tracks along the bank row, where the
# detailed router still closes, so the global route is kept with that overflow.
set_routing
global_route -allow_congestion -congestion_report_file [file join $layout_dir ${route_name}_congestion.rpt]
estimate_parasitics -global_routing
global_route -start_incremental
hold_spare_registers 1
repair_design {*}$repair_design_options -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

# Repair antennas with a margin, since the macro pins carry no antenna values of their own
repair_antennas -iterations 5 -ratio_margin $antenna_margin

# Repair the limits again on the nets that the antenna repeaters split
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options -slew_margin $slew_margin -cap_margin $cap_margin
hold_spare_registers 0
detailed_placement
global_route -end_incremental
