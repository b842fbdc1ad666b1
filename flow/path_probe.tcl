# Setup endpoints of a stage below a slack bound, for the class table
# A placed stage is timed on placement estimates with ideal clocks, a later one with propagated clocks on
# wires estimated as extracted, or on a given extraction.

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(PROBE_STAGE)
read_stage $stage
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
set_timing
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  if {$stage ne "2_place"} {
    estimate_as_extracted
  }
  estimate_parasitics -placement
}
puts "path_probe: $stage, clk period [get_property [get_clocks clk] period] ns"

source [file join [file dirname [info script]] .. scripts path_rows.tcl]
write_path_rows $::env(PROBE_SLACK) $::env(PROBE_OUT)
