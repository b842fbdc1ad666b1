# Clock tap and gate balance

# Find the latest arrival of the rising clock edge at a pin, in ns
proc rise_arrival {pin_name} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start edge] eq "^"} {
        lappend found [expr {([$path arrival] - [$start arrival]) * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "clock balance: no arrival of the rising edge at $pin_name"
  }
  return [tcl::mathfunc::max {*}$found]
}

proc clock_cell {inst} {
  return [string match *__clk* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock balance: [$inst getName] has no output"
}

proc input_iterm {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the clock cells of true polarity, and the sinks and cells below an item
# The walk for feed cells stops at every clock gate: a cell behind a gate runs only while that gate
# is open, and a gate or macro fed from it would lose its clock.
proc walk_clock {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_cell $inst]} {
      set output_inverted [expr {$inverted ^ [string match *clkinv* [[$inst getMaster] getName]]}]
      if {!$output_inverted} {
        lappend ::feed_cells $inst
      }
      walk_clock [[output_iterm $inst] getNet] $output_inverted
    }
  }
}

proc walk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_cell $inst] || [is_clock_gate $inst] || [regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      lappend ::below $inst
      lappend sinks {*}[walk_sinks [[output_iterm $inst] getNet]]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# Give the mean arrival at an item's sinks, from a sample of at most 40
proc sink_mean {item} {
  set sinks [walk_sinks [[output_iterm $item] getNet]]
  set step [expr {max(1, [llength $sinks] / 40)}]
  set sample {}
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    lappend sample [lindex $sinks $i]
  }
  return [mean [lmap pin $sample {rise_arrival $pin}]]
}

# Move an item's input to another net, with any don't-touch mark held
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set held [list [$old_net isDoNotTouch] [$net isDoNotTouch] [$inst isDoNotTouch]]
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old_net setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  $inst setDoNotTouch [lindex $held 2]
}

# Put a clock buffer in front of an item and the copies that split its load, beside it
proc add_pad {item} {
  set name [$item getName]_pad
  while {[$::block findInst $name] ne "NULL"} {
    append name _pad
  }
  set pad [odb::dbInst_create $::block [clock_master $::clock_pad_master] $name]
  lassign [$item getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set input [input_iterm $item]
  set feed_net [$input getNet]
  set pad_net [odb::dbNet_create $::block ${name}_net]
  $pad_net setSigType CLOCK
  set base [$item getName]
  foreach iterm [$feed_net getITerms] {
    set tail [string range [[$iterm getInst] getName] [string length $base] end]
    if {[$iterm isInputSignal] && [string first $base [[$iterm getInst] getName]] == 0 && [regexp {^(_split|_eco)*$} $tail]} {
      reconnect $iterm $pad_net
    }
  }
  set held [$feed_net isDoNotTouch]
  $feed_net setDoNotTouch 0
  [$pad findITerm A] connect $feed_net
  $feed_net setDoNotTouch $held
  [output_iterm $pad] connect $pad_net
  $pad setDoNotTouch [$item isDoNotTouch]
  $pad_net setDoNotTouch $held
  return $pad
}

# Let the tree builder's first buffer below each tap stand as the tap
# The tree builder starts every tree with a buffer of its own, which would follow the tap cell
# directly and add a stage.
proc merge_taps {taps} {
  set merged {}
  foreach tap $taps {
    set loads [lmap iterm [[[output_iterm $tap] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![clock_cell $root]} {
      lappend merged $tap
      continue
    }
    set tap_net [[output_iterm $tap] getNet]
    set feed_net [[input_iterm $tap] getNet]
    set held [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    odb::dbInst_destroy $tap
    [input_iterm $root] disconnect
    [input_iterm $root] connect $feed_net
    $feed_net setDoNotTouch $held
    odb::dbNet_destroy $tap_net
    lappend merged $root
  }
  return $merged
}

# Split the load of each tree cell above the leaves whose edge is too slow between it and a copy beside it
# The tree builder sizes its trees on wires estimated from the layers' own values, which the
# extraction exceeds most on the nets that fan out from a tap.
proc split_slow_nets {roots} {
  set ::below {}
  foreach root $roots {
    lappend ::below $root
    walk_sinks [[output_iterm $root] getNet]
  }
  set split 0
  foreach cell $::below {
    if {![clock_cell $cell]} continue
    set output [output_iterm $cell]
    if {[get_property [get_pins [pin_name $output]] slew_max] <= $::clock_split_slew_ns} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
      [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {[llength $loads] < 2 || ![llength [lmap load $loads {expr {[clock_cell [$load getInst]] ? 1 : [continue]}}]]} continue
    set name [$cell getName]_split
    while {[$::block findInst $name] ne "NULL"} {
      append name _split
    }
    set copy [odb::dbInst_create $::block [$cell getMaster] $name]
    set taken [lrange $loads [expr {[llength $loads] / 2}] end]
    $copy setLocation {*}[$cell getLocation]
    $copy setPlacementStatus PLACED
    set feed_net [[input_iterm $cell] getNet]
    set held [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    [input_iterm $copy] connect $feed_net
    $feed_net setDoNotTouch $held
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [output_iterm $copy] connect $net
    foreach load $taken {
      reconnect $load $net
    }
    incr split
  }
  puts "clock balance: $split tree cells split for slow edges"
}

# Delay the taps that come early
# Taps differ in the wire of their edges and the spread of their sinks, so the taps are brought to the
# latest one with clock buffers in front of those that are early by most of a pad.
proc trim_taps {taps} {
  set means [dict create]
  foreach tap $taps {
    set mean [sink_mean $tap]
    dict set means $tap $mean
    puts [format "clock balance: %s input %.3f ns, sinks %.3f ns" [$tap getName] \
      [rise_arrival [pin_name [input_iterm $tap]]] $mean]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set pads 0
  foreach tap $taps {
    set early [expr {$target - [dict get $means $tap]}]
    set count [expr {$early >= $::clock_pad_early_ns ? max(1, round($early / $::clock_pad_delay_ns)) : 0}]
    set item $tap
    for {set i 0} {$i < $count} {incr i} {
      set item [add_pad $item]
      incr pads
    }
  }
  puts [format "clock balance: taps brought towards %.3f ns at the slow corner with %d pads" $target $pads]

  # Measure again, and give a pad more or less where the first count missed by half a pad
  estimate_parasitics -placement
  set added 0
  set removed 0
  foreach tap $taps {
    set error [expr {[sink_mean $tap] - $target}]
    set feed [[[input_iterm $tap] getNet] getFirstDriverInst]
    if {$error < -$::clock_pad_early_ns} {
      add_pad $tap
      incr added
    } elseif {$error > $::clock_pad_early_ns && [string first [$tap getName]_pad [$feed getName]] == 0} {
      remove_pad $tap
      incr removed
    }
  }
  puts [format "clock balance: %d pads added and %d taken out on a second look" $added $removed]
}

# Take out the pad next to an item
proc remove_pad {item} {
  set input [input_iterm $item]
  set pad [[$input getNet] getFirstDriverInst]
  set pad_net [$input getNet]
  set feed_net [[$pad findITerm A] getNet]
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $feed_net
    }
  }
  set held [$feed_net isDoNotTouch]
  $feed_net setDoNotTouch 0
  $pad_net setDoNotTouch 0
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  $feed_net setDoNotTouch $held
  odb::dbNet_destroy $pad_net
}

# Feed each coarse gate from the trunk or distribution cell whose arrival brings its taps to the target
# The gate's edge is rebuilt from that cell, a buffer there and inverters along the way, with one
# inverter more where the count would give the gate the falling edge. A second call takes each edge's
# delay as the first measured it. Lateness costs more than earliness, since pads can delay a branch
# but nothing can speed one up.
proc structure_parities {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^clk_(trunk|dist)_} [$inst getName]]} continue
    set output_inverted [expr {$inverted ^ [string match *clkinv* [[$inst getMaster] getName]]}]
    lappend found $inst $output_inverted
    lappend found {*}[structure_parities [[output_iterm $inst] getNet] $output_inverted]
  }
  return $found
}

proc refeed_coarse_gates {gates target {scales {}}} {
  set parities [structure_parities [[$::block findBTerm $::clock_structure_port] getNet] 0]
  set fed {}
  set arrivals [dict create]
  foreach {cell inverted} $parities {
    dict set arrivals $cell [rise_arrival [pin_name [output_iterm $cell]]]
  }
  foreach gate $gates index [lsearch -all $gates *] {
    set input [input_iterm $gate]
    set branch [expr {[sink_mean $gate] - [rise_arrival [pin_name $input]]}]
    set need [expr {$target - $branch}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost 1e9
    foreach {cell inverted} $parities {
      lassign [$cell getLocation] x y
      set length [micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      set repeaters [expr {max(0, int(ceil($length / ($::clock_gate_edge_span * $::stage_span_um))) - 1)}]
      if {($inverted + $repeaters) % 2} {
        incr repeaters
      }
      set scale [expr {[dict exists $scales $gate] ? [dict get $scales $gate] : 1.0}]
      set arrival [expr {[dict get $arrivals $cell] + $scale * ($::clock_edge_buffer_ns + $repeaters * $::clock_edge_stage_ns)}]
      set cost [expr {abs($arrival - $need) + $::clock_late_weight * max(0.0, $arrival - $need)}]
      if {$cost < $best_cost} {
        lassign [list $cell $repeaters $arrival $cost] best best_repeaters best_arrival best_cost
      }
    }

    # Take out the old edge and run the new one
    set edge [lmap inst [$::block getInsts] {expr {[string match clk_gate_edge_${index}_* [$inst getName]] ? $inst : [continue]}}]
    set edge_nets [lmap inst $edge {[output_iterm $inst] getNet}]
    set held {}
    foreach inst $edge {
      set feed_net [[input_iterm $inst] getNet]
      if {$feed_net ni $edge_nets} {
        lappend held [$feed_net getName] [$feed_net isDoNotTouch]
        $feed_net setDoNotTouch 0
      }
    }
    foreach inst $edge net $edge_nets {
      $net setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    lassign [$best getLocation] x y
    set feed_net [[output_iterm $best] getNet]
    lappend held [$feed_net getName] [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    set first [llength $::stage_nets]
    set net [run_edge $feed_net [micron $x] [micron $y] [micron $gate_x] [micron $gate_y] \
      $best_repeaters clk_gate_edge_$index $::clock_gate_edge_master]
    $input connect $net
    foreach {name flag} $held {
      [$::block findNet $name] setDoNotTouch $flag
    }
    foreach name [lrange $::stage_nets $first end] {
      [$::block findNet $name] setDoNotTouch 1
    }
    puts [format "clock balance: %s branch %.3f ns, fed from %s at %.3f ns over %d repeaters for %.3f ns, expected %.3f ns" \
      [$gate getName] $branch [$best getName] [dict get $arrivals $best] $best_repeaters $need $best_arrival]
    lappend fed $gate $best $best_repeaters
  }

  # Return, for each gate, how much slower its edge came out than the estimate
  estimate_parasitics -placement
  set measured {}
  foreach {gate cell repeaters} $fed {
    set start [dict get $arrivals $cell]
    set estimate [expr {$::clock_edge_buffer_ns + $repeaters * $::clock_edge_stage_ns}]
    set actual [expr {[rise_arrival [pin_name [input_iterm $gate]]] - $start}]
    dict set measured $gate [expr {$actual / $estimate}]
    puts [format "clock balance: %s edge %.3f ns against %.3f ns estimated" [$gate getName] $actual $estimate]
  }
  return $measured
}

# Cells of the trunk and distribution, whose loads are counted
proc is_structure {cell} {
  return [regexp {^clk_(trunk|dist)_} [$cell getName]]
}

# Branch a gate's feed off a trunk or distribution cell through a buffer beside that cell
# A gate farther than a buffer reaches gets repeaters along the way.
proc branch_repeaters {cell gate} {
  lassign [$cell getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set distance [micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  return [expr {max(0, int(ceil($distance / $::clock_gate_reach_um)) - 1)}]
}

proc branch_buffer {cell gate} {
  set net [[output_iterm $cell] getNet]
  lassign [$cell getLocation] from_x from_y
  lassign [$gate getLocation] to_x to_y
  set repeaters [branch_repeaters $cell $gate]
  for {set i 0} {$i <= $repeaters} {incr i} {
    set name [$gate getName]_branch[expr {$i ? "_r$i" : ""}]
    set buffer [odb::dbInst_create $::block [clock_master $::clock_branch_master] $name]
    set fraction [expr {double($i) / ($repeaters + 1)}]
    $buffer setLocation [expr {int($from_x + ($to_x - $from_x) * $fraction)}] [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch $held
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
  }
  return $net
}

# Take out the buffers that an earlier pass put in front of a gate
proc remove_pads {gate} {
  set input [input_iterm $gate]
  while {[set pad [[$input getNet] getFirstDriverInst]] ne "NULL" && ([string first [$gate getName]_pad [$pad getName]] == 0
         || [string first [$gate getName]_branch [$pad getName]] == 0)} {
    set pad_net [$input getNet]
    set feed_net [[$pad findITerm A] getNet]
    reconnect $input $feed_net
    set held [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    odb::dbInst_destroy $pad
    $feed_net setDoNotTouch $held
    odb::dbNet_destroy $pad_net
  }
}

# Feed each gate from the clock cell whose arrival brings its sinks to the target
# The gate's delay and the tree behind it stay as built, so a gate moves up the tree by as much as its
# branch is longer than the registers'.
# Give the sinks of a gate that reaches far macro pins through buffers a lead on the target
# Those pins lie around their macro from the gate, and their routed wires extract slower than
# the estimate by more than the registers' do (runs T4 to T9).
proc gate_lead {gate} {
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]]} {
      foreach sink [walk_sinks [[output_iterm $gate] getNet]] {
        if {[string match *u_macro/clk* $sink]} {
          return $::clock_macro_lead_ns
        }
      }
    }
  }
  return 0.0
}

proc feed_gates {gates target} {
  foreach gate $gates {
    remove_pads $gate
  }
  set ::feed_cells {}
  walk_clock [[$::block findBTerm $::clock_structure_port] getNet] 0
  set ::below {}
  foreach gate $gates {
    walk_sinks [[output_iterm $gate] getNet]
  }
  set moving $::below
  set arrivals [dict create]
  foreach cell $::feed_cells {
    if {$cell ni $moving && ![string match *u_clock_gate* [$cell getName]]} {
      dict set arrivals $cell [rise_arrival [pin_name [output_iterm $cell]]]
    }
  }

  foreach gate $gates {
    set input [input_iterm $gate]
    set branch [expr {[sink_mean $gate] - [rise_arrival [pin_name $input]]}]
    set need [expr {$target - [gate_lead $gate] - $branch}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost 1e9
    dict for {cell arrival} $arrivals {
      lassign [$cell getLocation] x y
      set distance [micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > $::clock_gate_reach_um * ([is_structure $cell] ? $::clock_gate_reach_stages : 1)} continue
      if {[is_structure $cell]} {
        set arrival [expr {$arrival + (1 + [branch_repeaters $cell $gate]) * $::clock_pad_delay_ns}]
      }
      for {set count 0} {$count <= 2} {incr count} {
        set late [expr {$arrival + $count * $::clock_pad_delay_ns - $need}]
        set cost [expr {abs($late) + $::clock_late_weight * max(0.0, $late) + $distance * $::clock_feed_ns_per_um \
          + $count * $::clock_pad_cost_ns}]
        if {$cost < $best_cost} {
          set best $cell
          set best_count $count
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "clock balance: no clock cell within reach of [$gate getName]"
    }
    set feed_net [[output_iterm $best] getNet]
    if {[is_structure $best]} {
      set feed_net [branch_buffer $best $gate]
    }
    reconnect $input $feed_net
    set item $gate
    for {set i 0} {$i < $best_count} {incr i} {
      set item [add_pad $item]
    }
    puts [format "clock balance: %s branch %.3f ns, fed from %s at %.3f ns with %d pads for %.3f ns" [$gate getName] \
      $branch [$best getName] [dict get $arrivals $best] $best_count $need]
  }
}

# Correct each gate by what its sinks measure against the target
# A pad's delay depends on the wire that it drives, so a gate that ends a pad's delay off gains or
# loses one.
proc correct_gates {gates target} {
  foreach gate $gates {
    set error [expr {[sink_mean $gate] - $target + [gate_lead $gate]}]
    set input [input_iterm $gate]
    set feed [[$input getNet] getFirstDriverInst]
    if {$error < -$::clock_pad_early_ns} {
      add_pad $gate
      puts [format "clock balance: %s %.3f ns early, one pad more" [$gate getName] [expr {-$error}]]
    } elseif {$error > $::clock_pad_early_ns && [string first [$gate getName]_pad [$feed getName]] == 0} {
      set feed_net [[$feed findITerm A] getNet]
      set pad_net [$input getNet]
      reconnect $input $feed_net
      set held [$feed_net isDoNotTouch]
      $feed_net setDoNotTouch 0
      odb::dbInst_destroy $feed
      $feed_net setDoNotTouch $held
      odb::dbNet_destroy $pad_net
      puts [format "clock balance: %s %.3f ns late, one pad less" [$gate getName] $error]
    }
  }
}
