# Metal-only ECO: setup and hold of the changed paths at one corner

foreach lib $::env(PATHS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(TOP)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
puts "eco_paths: $::env(PATHS_CORNER): $::env(PATHS_NETLIST) with $::env(PATHS_SPEF)"

# Every path that starts at a used spare register or ends at a pin that the change rewired
set used {}
foreach line [split [read [open $::env(PATHS_USED)]] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend used $line
  }
}
set registers [get_cells [lsearch -all -inline $used *sdfrtp*]]
set ends [concat [get_pins -of_objects $registers -filter "direction == input"] \
  [get_pins [list {u_register_file.interrupt$_DFF_PP0_/D} {u_register_file.read_data[4]$_DFFE_PP_/D}]]]
foreach {kind delay} {setup max hold min} {
  puts "eco_paths: $::env(PATHS_CORNER) $kind, paths from the used registers"
  report_checks -path_delay $delay -from $registers -format end -digits 3 -group_path_count 10
  puts "eco_paths: $::env(PATHS_CORNER) $kind, paths into the used registers and the rewired register inputs"
  report_checks -path_delay $delay -to $ends -format end -digits 3 -group_path_count 20
}
