# Routing

source [file join [file dirname [info script]] setup.tcl]
set route_name 4_route
source [file join [file dirname [info script]] route_global.tcl]
check_antennas

# Route in detail on met1 to met4
route_in_detail 4_route

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

report_stage 4_route
write_stage 4_route
