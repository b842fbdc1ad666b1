# Clock balance on the extraction

# Give the clock tree stage's helpers to this stage
if {![llength [info procs rise_arrival]]} {
  source [file join [file dirname [info script]] .. flow clock_balance.tcl]
}
if {![llength [info procs is_clock_gate]]} {
  proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
  }
  proc clock_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "clock balance: no master $name"
    }
    return $master
  }
}

# Collect the items that the balance moves
# An item is a tap or a gate whose sinks are macro pins. A tap's copies share its input, so a pad
# moves them together. A bank gate's lead on the taps is whatever its measured arrival needs, and the
# clock tree stage's lead is only where the first round starts.
proc balance_items {block} {
  set items {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_tap_\d+$} $name]} {
      lappend items $inst
    } elseif {[is_clock_gate $inst]} {
      set ::below {}
      set sinks [walk_sinks [[output_iterm $inst] getNet]]
      if {[llength $sinks] && ![llength [lmap sink $sinks {expr {[string match *u_macro/clk* $sink] ? [continue] : 1}}]]} {
        lappend items $inst
      }
    }
  }
  return $items
}

# List an item with the copies that share its input
proc item_cells {item} {
  set base [$item getName]
  set cells {}
  foreach iterm [[[input_iterm $item] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string first $base $name] == 0 && [regexp {^(_split|_eco)*$} [string range $name [string length $base] end]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Collect the sinks below a net, stopping at items, which are noted as the parent's children
# A macro gate may take its clock from below a tap, so a pad on the tap moves the gate's pins too.
proc walk_item_sinks {net parent} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::item_set $inst]} {
      dict set ::item_parent $inst $parent
    } elseif {[clock_cell $inst] || [is_clock_gate $inst] || [regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      lappend sinks {*}[walk_item_sinks [[output_iterm $inst] getNet] $parent]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# Measure each item's own sinks at the slow corner
proc item_windows {items} {
  set windows [dict create]
  set ::item_set [dict create]
  set ::item_parent [dict create]
  foreach item $items {
    dict set ::item_set $item 1
  }
  foreach item $items {
    set pins {}
    foreach cell [item_cells $item] {
      lappend pins {*}[walk_item_sinks [[output_iterm $cell] getNet] $item]
    }
    set arrivals [lmap pin $pins {rise_arrival $pin}]
    if {![llength $arrivals]} continue
    dict set windows $item [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $arrivals]
  }
  return $windows
}

# Count the pads in front of an item
proc item_pads {item} {
  set count 0
  set cell [[[input_iterm $item] getNet] getFirstDriverInst]
  while {$cell ne "NULL" && [string first [$item getName]_pad [$cell getName]] == 0} {
    incr count
    set cell [[[input_iterm $cell] getNet] getFirstDriverInst]
  }
  return $count
}

# Find the pad farthest from an item, which stays while the item keeps any pad
proc outer_pad {item} {
  set outer ""
  set cell [[[input_iterm $item] getNet] getFirstDriverInst]
  while {$cell ne "NULL" && [string first [$item getName]_pad [$cell getName]] == 0} {
    set outer $cell
    set cell [[[input_iterm $cell] getNet] getFirstDriverInst]
  }
  return $outer
}

# Give a cell another master, with its don't-touch mark held
proc swap_held {cell master} {
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster $master
  $cell setDoNotTouch $held
}

# Measure the sizes of an item's outer pad on the stage's extraction
# The pad takes each master in place and back, and the timer reads the item's output again on the
# same wires, so that each offset is the timer's own. A size whose edge passes the aim is left out.
# These steps lie between a whole pad and none.
proc pad_sizes {item} {
  set sizes [list {} 0.0]
  set pad [outer_pad $item]
  if {$pad eq ""} {
    return $sizes
  }
  set current [$pad getMaster]
  set probe [pin_name [output_iterm $item]]
  set before [rise_arrival $probe]
  foreach name $::clock_pad_sizes {
    set master [clock_master $name]
    if {$master eq $current} continue
    swap_held $pad $master
    set slew [get_property [get_pins [pin_name [output_iterm $pad]]] slew_max]
    set after [rise_arrival $probe]
    swap_held $pad $current
    if {$slew <= $::clock_pad_size_slew_ns} {
      lappend sizes $name [expr {$after - $before}]
    }
  }
  return $sizes
}

# Hold back the early branches inside each item by a smaller cell, judged on the stage's extraction
# Inside a tap the levels and leaves differ by their wires, which no move of the whole item mends. A
# branch that ends earlier than its latest sibling takes a smaller master in place, one size at a time,
# and keeps it only while its output edge stays under the aim and its latest sink stays no later than
# that sibling's. The timer reads the branch again on the same wires after each swap. Siblings are
# the cells on one net; an item's copies, which share its input, count as siblings too.
proc branch_window {cell} {
  set ::below {}
  set arrivals [lmap pin [walk_sinks [[output_iterm $cell] getNet]] {rise_arrival $pin}]
  if {![llength $arrivals]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_children {cell} {
  set children {}
  foreach iterm [[[output_iterm $cell] getNet] getITerms] {
    if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]] && ![is_clock_gate [$iterm getInst]]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

proc smaller_master {cell} {
  set name [[$cell getMaster] getName]
  foreach ladder $::clock_trim_ladders {
    set index [lsearch -exact $ladder $name]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [clock_master [lindex $ladder [expr {$index + 1}]]]
    }
  }
  return ""
}

proc trim_group {cells} {
  set trimmed 0
  if {[llength $cells] > 1} {
    set windows [dict create]
    foreach cell $cells {
      set window [branch_window $cell]
      if {[llength $window]} {
        dict set windows $cell $window
      }
    }
    if {[dict size $windows] > 1} {
      set top [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
      dict for {cell window} $windows {
        set high [lindex $window 1]
        while {$high < $top - $::clock_trim_margin_ns && [set master [smaller_master $cell]] ne ""} {
          set old [$cell getMaster]
          swap_held $cell $master
          set new_high [lindex [branch_window $cell] 1]
          if {[get_property [get_pins [pin_name [output_iterm $cell]]] slew_max] > $::clock_trim_slew_ns || $new_high > $top} {
            swap_held $cell $old
            break
          }
          set high $new_high
          incr trimmed
        }
      }
    }
  }
  foreach cell $cells {
    incr trimmed [trim_group [clock_children $cell]]
  }
  return $trimmed
}

# Measure the pads that stand, for the step of one more or one less
proc pad_step {block} {
  set delays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_pad_master || ![string match *_pad [$inst getName]]} continue
    lappend delays [expr {[rise_arrival [pin_name [output_iterm $inst]]] - [rise_arrival [pin_name [input_iterm $inst]]]}]
  }
  return [expr {[llength $delays] ? [mean $delays] : $::clock_pad_delay_ns}]
}

# Find the cell that feeds an item's top, above its pads, where a feed one stage earlier can take its place
# Only a tap fed by a distribution or gate tree inverter qualifies, only once, and only where its top
# has no copies, since the feed delays of clock_feed_inverters hold for one load.
proc earlier_feed {item} {
  if {![regexp {^clk_tap_\d+$} [$item getName]] || [$::block findInst [$item getName]_feed] ne "NULL"} {
    return ""
  }
  set top $item
  set cell [[[input_iterm $item] getNet] getFirstDriverInst]
  while {$cell ne "NULL" && [string first [$item getName]_pad [$cell getName]] == 0} {
    set top $cell
    set cell [[[input_iterm $cell] getNet] getFirstDriverInst]
  }
  if {$cell eq "NULL" || ![regexp {^clk_(dist|gate)_} [$cell getName]] || ![string match *clkinv* [[$cell getMaster] getName]]} {
    return ""
  }

  set base [$top getName]
  set pins 0
  foreach iterm [[[input_iterm $top] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string first $base [[$iterm getInst] getName]] == 0} {
      incr pins
    }
  }
  if {$pins > 1} {
    return ""
  }
  return [list $top $cell]
}

# List each item's moves as offsets from where it stands
# A move is a count of pads, one more or fewer at a time, a size of the outer pad where one stays, and
# for a tap that qualifies a feed one stage earlier through an inverter of one of a few sizes, whose
# delay less the skipped stage's gives a step finer than a pad. The feed drives the outer pad, so it is
# not offered with a move that takes every pad out, which hung a tap and its copies on a small feed
# inverter at a 0.58 ns edge.
proc item_moves {item step} {
  set pads [item_pads $item]
  set feeds [list {} 0.0]
  set feed [earlier_feed $item]
  if {$feed ne ""} {
    lassign $feed top cell
    set skipped [expr {[rise_arrival [pin_name [output_iterm $cell]]] - [rise_arrival [pin_name [input_iterm $cell]]]}]
    foreach {master delay} $::clock_feed_inverters {
      lappend feeds $master [expr {$delay - $skipped}]
    }
  }
  set sizes [pad_sizes $item]
  set moves {}
  for {set count -$pads} {$count <= $::clock_balance_max_pads} {incr count} {
    foreach {size size_offset} $sizes {
      if {$size ne "" && $count == -$pads} continue
      foreach {master offset} $feeds {
        if {$master ne "" && $pads > 0 && $count == -$pads} continue
        lappend moves [list $count $master [expr {$count * $step + $offset + $size_offset}] $size]
      }
    }
  }
  return $moves
}

# Choose each item's move so that the windows span least
# Each latest bound in turn is tried: every item takes the largest count of pads that keeps it under
# the bound, and stays as it is where that gains less than the tolerance. A feed one stage earlier is
# taken only where it closes a gap that pads leave by more than the tolerance, and only for the few
# items that gain most, since each one loads the net above the skipped inverter and moves its
# neighbours by more than the estimate knows. The bound with the smallest span wins, each cell moved
# counted at a small cost, so that a whole step up for a hair less span is never taken.
proc choose_moves {windows step} {
  set floor -1e9
  set bounds {}
  set all_moves [dict create]
  dict for {item window} $windows {
    lassign $window low high
    set moves [lsort -real -index 2 [item_moves $item $step]]
    dict set all_moves $item $moves
    set floor [expr {max($floor, $high + [lindex $moves 0 2])}]
    foreach move $moves {
      lappend bounds [expr {$high + [lindex $move 2]}]
    }
  }
  set best_cost 1e9
  set best_span 1e9
  set best {}
  foreach bound [lsort -real -unique $bounds] {
    if {$bound < $floor - 1e-6} continue
    set changes [dict create]
    set lows {}
    set highs {}
    set feeds {}
    set order [concat [lmap item [dict keys $windows] {expr {[dict exists $::item_parent $item] ? [continue] : $item}}] \
      [lmap item [dict keys $windows] {expr {[dict exists $::item_parent $item] ? $item : [continue]}}]]
    foreach item $order {
      lassign [shifted_window $windows $changes $item] low high
      set chosen ""
      set padded ""
      foreach move [dict get $all_moves $item] {
        if {$high + [lindex $move 2] <= $bound + 1e-6} {
          set chosen $move
          if {[lindex $move 1] eq ""} {
            set padded $move
          }
        }
      }
      if {$chosen eq ""} {
        set chosen [lindex [dict get $all_moves $item] 0]
        set padded [expr {[lindex $chosen 1] eq "" ? $chosen : ""}]
      }
      if {$padded ne "" && [lindex $chosen 2] - [lindex $padded 2] < $::clock_balance_tolerance_ns} {
        set chosen $padded
      }
      if {$high <= $bound + 1e-6 && [lindex $chosen 2] < $::clock_balance_tolerance_ns} {
        set chosen [list 0 "" 0.0 ""]
      }
      if {[lindex $chosen 1] ne ""} {
        set gain [expr {$padded eq "" ? 1e9 : [lindex $chosen 2] - [lindex $padded 2]}]
        lappend feeds [list $gain $item $padded]
      }
      dict set changes $item $chosen
    }

    # Keep the feeds that gain most, and give the rest their pads alone
    foreach feed [lrange [lsort -real -decreasing -index 0 $feeds] $::clock_balance_max_feeds end] {
      lassign $feed gain item padded
      lassign $padded count master offset
      if {$padded eq "" || [lindex [shifted_window $windows $changes $item] 1] + $offset > $bound + 1e-6} {
        set padded [list 0 "" 0.0 ""]
      }
      dict set changes $item $padded
    }
    set moved 0
    dict for {item change} $changes {
      lassign [shifted_window $windows $changes $item] low high
      lassign $change count master offset size
      lappend lows [expr {$low + $offset}]
      lappend highs [expr {$high + $offset}]
      incr moved [expr {abs($count) + ($master ne "") + ($size ne "")}]
      if {!$count && $master eq "" && $size eq ""} {
        dict unset changes $item
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    set cost [expr {$span + $moved * $::clock_balance_move_cost_ns}]
    if {$cost < $best_cost - 1e-6} {
      set best_cost $cost
      set best_span $span
      set best $changes
    }
  }
  return [list $best $best_span]
}

# Give an item's window as its parent's move leaves it
proc shifted_window {windows changes item} {
  lassign [dict get $windows $item] low high
  set shift 0.0
  if {[dict exists $::item_parent $item] && [dict exists $changes [dict get $::item_parent $item]]} {
    set shift [lindex [dict get $changes [dict get $::item_parent $item]] 2]
  }
  return [list [expr {$low + $shift}] [expr {$high + $shift}]]
}

# Feed an item's top from the input of the inverter above it, through an inverter of its own
proc feed_earlier {item master} {
  lassign [earlier_feed $item] top cell
  set name [$item getName]_feed
  set inverter [odb::dbInst_create $::block [clock_master $master] $name]
  $inverter setLocation {*}[$top getLocation]
  $inverter setPlacementStatus PLACED
  set old_net [[input_iterm $top] getNet]
  set feed_net [[input_iterm $cell] getNet]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set held [$feed_net isDoNotTouch]
  $feed_net setDoNotTouch 0
  [input_iterm $inverter] connect $feed_net
  $feed_net setDoNotTouch $held
  [output_iterm $inverter] connect $net
  $inverter setDoNotTouch [$top isDoNotTouch]
  $net setDoNotTouch [$old_net isDoNotTouch]
  set base [$top getName]
  foreach iterm [$old_net getITerms] {
    set tail [string range [[$iterm getInst] getName] [string length $base] end]
    if {[$iterm isInputSignal] && [string first $base [[$iterm getInst] getName]] == 0 && [regexp {^(_split|_eco)*$} $tail]} {
      reconnect $iterm $net
    }
  }

  # Take out the skipped inverter where it has no load left
  if {![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
    set held [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    $old_net setDoNotTouch 0
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    $feed_net setDoNotTouch $held
    odb::dbNet_destroy $old_net
  }
}

# Bring the items into line by the measured difference, one pad more or less at a time
proc balance_clock {block} {
  set items [balance_items $block]
  set trimmed 0
  foreach item $items {
    incr trimmed [trim_group [item_cells $item]]
  }
  set windows [item_windows $items]
  set step [pad_step $block]
  set lows [lmap window [dict values $windows] {lindex $window 0}]
  set highs [lmap window [dict values $windows] {lindex $window 1}]
  set measured [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
  lassign [choose_moves $windows $step] changes span
  # A round whose choice gains too little against the span measured is left alone, since every move
  # disturbs its neighbours by more than the choice knows
  if {$span > $measured - $::clock_balance_min_gain_ns} {
    puts [format "eco: clock balance of %d items: %d branch cells made smaller, span %.3f ns measured, %.3f ns expected, no move" \
      [dict size $windows] $trimmed $measured $span]
    return $trimmed
  }
  set added 0
  set removed 0
  set fed 0
  set sized 0
  dict for {item change} $changes {
    lassign $change count master offset size
    if {$size ne ""} {
      swap_held [outer_pad $item] [clock_master $size]
      incr sized
    }
    if {$master ne ""} {
      feed_earlier $item $master
      incr fed
    }
    for {set i 0} {$i < $count} {incr i} {
      add_pad $item
      incr added
    }
    for {set i 0} {$i > $count} {incr i -1} {
      remove_pad $item
      incr removed
    }
  }
  global_connect
  puts [format "eco: clock balance of %d items, pad step %.3f ns: %d branch cells made smaller, %d pads added, %d taken out, %d resized, %d taps fed a stage earlier, span %.3f ns measured, %.3f ns expected" \
    [dict size $windows] $step $trimmed $added $removed $sized $fed $measured $span]
  return [expr {$trimmed + $added + $removed + $sized + $fed}]
}

# Report the insertion and skew at the slow corner over every clock pin of the port, the latest and
# earliest items, and the clock pins over the aim
proc clock_round_figures {block} {
  set ::below {}
  set arrivals [lmap pin [walk_sinks [[$block findBTerm $::clock_structure_port] getNet]] {rise_arrival $pin}]
  set windows [item_windows [balance_items $block]]
  set ranked [lsort -real -index 1 [lmap item [dict keys $windows] {list [$item getName] [lindex [dict get $windows $item] 1] \
    [lindex [dict get $windows $item] 0]}]]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "eco: item %s sinks %.3f to %.3f ns" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_pin_slew $iterm] > $::eco_clock_slew_ns} {
        incr over
      }
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list $low [mean $arrivals] $high [expr {$high - $low}] $over [llength $arrivals]]
}
