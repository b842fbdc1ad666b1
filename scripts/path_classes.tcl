# Setup endpoints of a routed design at one corner, for the class table

foreach lib $::env(PATHS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(TOP)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
puts "path_classes: $::env(PATHS_NETLIST) with $::env(PATHS_SPEF), clk period [get_property [get_clocks clk] period] ns"

source [file join [file dirname [info script]] path_rows.tcl]
write_path_rows $::env(PATHS_SLACK) $::env(PATHS_OUT)
