# Clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_place both
set_timing
set_dont_use $dont_use
set_routing

# Leave the scan enable free, so that the chains get hold repair as well
unset_case_analysis [get_ports $scan_enable_port]

# Build the upper levels of clk by script
source [file join [file dirname [info script]] clock_structure.tcl]
set_dont_touch [get_nets $stage_nets]

# Route the trunk and the bands' distribution at double width and spacing
# The coarse gates' edges and trees take single width, since on double width they took the tracks
# that the channels between the banks need.
create_ndr -name clock_trunk -width [list [join $clock_layers :] *2] -spacing [list [join $clock_layers :] *2]
foreach name $stage_nets {
  if {[regexp {^clk_(trunk|dist)_} $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# Build two levels below each tap and below a root buffer of each register gate
source [file join [file dirname [info script]] clock_taps.tcl]

# Build the tree of pclk
set_max_transition $cts_slew_target -clock_path [all_clocks]
clock_tree_synthesis -clk_nets [list [[[$block findBTerm pclk] getNet] getName]] -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance_um -max_slew $cts_sink_slew_target {*}$cts_options
pad_cells
detailed_placement

# Bring the taps and gates into line on wires estimated as extracted
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports $scan_enable_port]
estimate_as_extracted
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
set taps [lmap name $tap_nets {[$block findNet $name] getFirstDriverInst}]

# Split the slow cells and legalize before the taps are measured, so that the trim sees final wires
foreach pass {1 2} {
  estimate_parasitics -placement
  split_slow_nets [concat $taps $lane_gates $macro_gates]
}
detailed_placement
estimate_parasitics -placement
set gated_taps {}
foreach gate $coarse_gates {
  set ::below {}
  walk_sinks [[output_iterm $gate] getNet]
  lappend gated_taps {*}[lmap cell $::below {expr {$cell in $taps ? $cell : [continue]}}]
}
set band_taps [lmap tap $taps {expr {$tap in $gated_taps ? [continue] : $tap}}]
set band_target [tcl::mathfunc::max {*}[lmap tap $band_taps {sink_mean $tap}]]
set scales [refeed_coarse_gates $coarse_gates $band_target]
refeed_coarse_gates $coarse_gates $band_target $scales
detailed_placement
estimate_parasitics -placement

# Delay a coarse gate whose taps all come early with pads in front of the gate, not of each tap
foreach gate $coarse_gates {
  set ::below {}
  walk_sinks [[output_iterm $gate] getNet]
  set latest [tcl::mathfunc::max {*}[lmap cell $::below {expr {$cell in $taps ? [sink_mean $cell] : [continue]}}]]
  set count [expr {int(floor(($band_target - $latest) / $clock_pad_delay_ns))}]
  for {set i 0} {$i < $count} {incr i} {
    add_pad $gate
  }
  puts [format "clock balance: %s taps %.3f ns at the latest against %.3f ns, %d pads in front of the gate" \
    [$gate getName] $latest $band_target [expr {max(0, $count)}]]
}
estimate_parasitics -placement
trim_taps $taps
detailed_placement
estimate_parasitics -placement
set target [mean [lmap tap $taps {sink_mean $tap}]]
feed_gates [lmap gate [concat $lane_gates $macro_gates] {expr {$gate in $coarse_gates ? [continue] : $gate}}] $target
foreach pass {1 2} {
  estimate_parasitics -placement
  correct_gates [concat $lane_gates $macro_gates] $target
}
detailed_placement
estimate_parasitics -placement
# Check that no gate takes its clock from behind another gate
foreach gate [concat $lane_gates $macro_gates] {
  set cell [[[input_iterm $gate] getNet] getFirstDriverInst]
  while {$cell ne "NULL" && [clock_cell $cell]} {
    set cell [[[input_iterm $cell] getNet] getFirstDriverInst]
  }
  if {$cell ne "NULL" && [is_clock_gate $cell]} {
    error "clock balance: [$gate getName] takes its clock from behind [$cell getName]"
  }
}

set clock_cells [concat $taps [lmap inst [$block getInsts] {expr {[regexp {^clk_|_pad$|_branch$} [$inst getName]] ? $inst : [continue]}}]]
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $clock_cells {$inst getName}]]

# Hold every clock net of clk from the repairs
# The routing stage's repair buffered a bank gate's output with a buf_8, which the balance cannot see
# past. The ECO stage's clock rounds change these nets with the marks held.
set ::below {}
walk_sinks [[$block findBTerm $clock_structure_port] getNet]
foreach cell $::below {
  [[output_iterm $cell] getNet] setDoNotTouch 1
}

# Time behind the tree
set_macro_hold_uncertainty
estimate_parasitics -placement

# Repair setup, then hold at both corners with a cap on hold buffers
hold_spare_registers 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_spare_registers 0
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 3_cts
report_clock_skew

# Write the stage with its estimated parasitics for the clock tree check
write_stage 3_cts
write_verilog [file join $layout_dir 3_cts.v]
check_clock_inversions 3_cts
estimate_parasitics -placement -spef_file [file join $layout_dir 3_cts_estimate.spef]
