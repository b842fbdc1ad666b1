# Engineering change

source [file join [file dirname [info script]] setup.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_stage $input both
source [file join [file dirname [info script]] antenna.tcl]
drop_diode_gate_area
set ::clock_tree_built 1
set_timing
estimate_as_extracted
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use
set_routing
pad_cells
set block [ord::get_db_block]

# Time the routed design as extracted after the stage before, and hold data pins to the ECO's slew limit
read_parasitics $input
set_macro_hold_uncertainty
set_max_transition $eco_max_transition [current_design]

# Note where each cell stands and which pins each net joins
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Report what is left to repair on the extracted wires
proc report_misses {} {
  puts [format "eco: pins over the slew limit %d, over the capacitance limit %d, setup %.3f ns, hold %.3f ns" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Give every load of a buffered tie net a tie cell of its own
# The timer holds a tie net constant and skips its slew, so the repairs leave a tie that the
# placement repair buffered across the die, which the sign-off times as a slow net. The spare tie cells
# are left out, since their low nets hold the spare buffers' inputs by design and are don't-touch.
proc tie_tree_loads {net buffers} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      lappend ::tie_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[tie_tree_loads [$output getNet] $buffers]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc local_ties {block} {
  set tie [[ord::get_db] findMaster $::tie_master]
  set count 0
  set ties [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $tie && ![string match spare_* [$inst getName]] ? $inst : [continue]}}]
  set unloaded [dict create]
  foreach inst $ties {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set ::tie_buffers {}
      set loads [tie_tree_loads [$output getNet] {}]
      if {![llength $::tie_buffers]} continue
      set port [[$output getMTerm] getName]
      foreach load $loads {
        set local [odb::dbInst_create $block $tie eco_tie_$count]
        $local setLocation {*}[[$load getInst] getLocation]
        $local setPlacementStatus PLACED
        set net [odb::dbNet_create $block eco_tie_${count}_net]
        $load disconnect
        $load connect $net
        [$local findITerm $port] connect $net
        incr count
      }
      foreach buffer $::tie_buffers {
        dict set unloaded $buffer 1
      }
    }
  }
  foreach buffer [dict keys $unloaded] {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
  }
  puts "eco: $count loads of buffered tie nets given tie cells of their own"
}

# Note what is left to repair, then take the fillers out
report_misses
remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]

# Apply each change script, then repair limits, setup and hold on the extracted wires
# Where the tool has a loop of its own that routes and extracts after each repair, the repair is left
# to that loop below, and this round only applies and routes the change scripts.
set own_loop [llength [info procs repair_on_extraction]]
global_route -start_incremental
local_ties $block
foreach script $::env(ECO_SCRIPTS) {
  puts "eco: applying $script"
  source $script
}
if {!$own_loop} {
  hold_spare_registers 1
  repair_design {*}$repair_design_options -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  hold_spare_registers 0
}

# Legalize the new and changed cells only, with every other cell held where it stands, then route them
proc route_changes {block cells_before pins_before output} {
  set changed_cells {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      lappend changed_cells $inst
    }
  }

  # Free the changed clock cells for this legalization too
  # The balance resizes held clock cells in place, and a larger pad then overlapped the held feed
  # inverter beside it, which the legalizer leaves where it stands and the router cannot mend.
  set firm {}
  foreach inst $changed_cells {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }

  # Take the wires off every net whose pins changed or moved, so that the router draws it anew
  set touched {}
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "$output: [llength $changed_cells] cells new or changed, wires of $unwired nets taken off"
  global_route -end_incremental

  # Route the touched nets in detail, then repair the antennas that the new routes bring
  # Repairing antennas on the global routes here would put jumpers into nets that are already routed.
  if {[llength $changed_cells] || $unwired} {
    route_in_detail $output
  }
  return $unwired
}

set rerouted [route_changes $block $cells_before $pins_before $output]

# Balance the clock and repair slow clock nets on each extraction, in at most five rounds
# Round 0 measures the finish stage's routes with the change scripts applied. Each round measures
# every tap and macro gate at the slow corner, holds back the early branches inside each by smaller
# cells, moves them by pads, sizes of the outer pad and a few earlier feeds towards the smallest span
# (and not at all where that gains too little), copies or buffers the drivers still over the aim,
# counts the inversions to every clock pin, and routes the change. The rounds stop once no clock pin is
# over the aim and the span is within its aim or no longer shrinks, and come before the repair of
# limits, setup and hold, which times the clock as it then stands.
if {[llength [info procs balance_clock]]} {
  check_clock_inversions ${output}_round_0
  set previous_span 1e9
  for {set round 1} {1} {incr round} {
    extract_corners $output
    lassign [clock_round_figures $block] low mean high span over sinks
    puts [format "eco: clock round %d: insertion %.3f / %.3f / %.3f ns, skew %.3f ns over %d sinks, %d clock pins over %.2f ns, %d nets rerouted" \
      [expr {$round - 1}] $low $mean $high $span $sinks $over $eco_clock_slew_ns $rerouted]
    if {$round > $eco_clock_rounds || ($over == 0 && ($span <= $eco_clock_span_aim_ns || $span >= $previous_span - $eco_clock_span_gain_ns))} {
      break
    }
    set previous_span $span
    set cells_before [cell_states $block]
    set pins_before [net_pins $block]
    global_route -start_incremental
    set changes [expr {[balance_clock $block] + [copy_slow_clock_drivers $block $eco_clock_slew_ns]}]
    check_clock_inversions ${output}_round_$round
    if {!$changes} {
      global_route -end_incremental
      break
    }
    set rerouted [route_changes $block $cells_before $pins_before $output]
  }
  if {$over} {
    puts "eco: $over clock pins still over $eco_clock_slew_ns ns after the clock rounds"
  }
}

# Repair in rounds that each route and extract again, and keep only rounds that gain
if {$own_loop} {
  report_misses
  hold_spare_registers 1
  repair_on_extraction $::env(RCX_RULES)
  if {[llength [info procs top_up_hold_on_extraction]]} {
    top_up_hold_on_extraction $::env(RCX_RULES) $eco_hold_topup_margin
  }
  hold_spare_registers 0
  puts "$output: [check_antennas] antenna faults after the repair on extracted wires"
}

# Buffer the test mode nets halfway to their far loads
# Both modes hold test_mode constant, so the timer gives its nets no slew and no repair sees them, while
# the sign-off command judges their pins. A repair buffer at the test_mode port drove 550 um of wire to
# the reset synchronizers' multiplexers, whose select pins the sign-off read at a 1.21 ns edge.
set test_mode_port test_mode
set test_mode_buffer sky130_fd_sc_hd__buf_4
set test_mode_reach_um 200
set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
set nets [list [[$block findBTerm $test_mode_port] getNet]]
set buffered 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] from_x from_y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set from_x [$box xMin]
    set from_y [$box yMin]
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      foreach buffer_pin [$inst getITerms] {
        if {[$buffer_pin isOutputSignal] && [$buffer_pin getNet] ne "NULL"} {
          lappend nets [$buffer_pin getNet]
        }
      }
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $from_x) + abs($y - $from_y) > [dbu $test_mode_reach_um]} {
      lappend far $iterm $x $y
    }
  }
  if {[llength $far] == 0} continue
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach {iterm x y} $far {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $far] / 3}]
  set middle_x [expr {($from_x + $sum_x / $count) / 2}]
  set middle_y [expr {($from_y + $sum_y / $count) / 2}]
  insert_buffer -buffer_cell $test_mode_buffer -load_pins $pins -buffer_name test_mode_buffer \
    -location [list [micron $middle_x] [micron $middle_y]]
  incr buffered
  puts [format "eco: %s buffered halfway to its %d loads beyond %d um, at %.1f %.1f um" [$net getName] $count \
    $test_mode_reach_um [micron $middle_x] [micron $middle_y]]
}
puts "eco: $buffered test mode nets buffered halfway to their far loads"
route_changes $block $cells_before $pins_before $output

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the stage before extraction, which drops the router's patches
write_stage $output
write_verilog [file join $layout_dir $output.v]
write_sdc [file join $layout_dir $output.sdc]

# Time the changed layout as extracted
extract_corners $output
report_misses
report_stage $output
