# First global route of the routing stage, alone, to judge a placement draw
# It reads the clock tree stage and routes globally with the routing stage's settings, then reports the
# gcell edges short and writes the congestion report; it saves no database.

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_cts both
set ::clock_tree_built 1
set_timing
estimate_as_extracted
set_dont_use $dont_use
pad_cells
set_routing
global_route -allow_congestion -congestion_report_file [file join $layout_dir 4_route_probe_congestion.rpt]
