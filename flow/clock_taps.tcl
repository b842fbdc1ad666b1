# Clock levels below the taps and gates

# Halve each group whose box is wider and taller than a leaf reaches, so that a stray sink gets a leaf of its own
proc compact_groups {groups} {
  set compact {}
  foreach group $groups {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::clock_leaf_span_um && [llength $group] > 1} {
      lappend compact {*}[compact_groups [partition_points $group 2]]
    } else {
      lappend compact $group
    }
  }
  return $compact
}

# Place a clock buffer or inverter at a point and drive a new net from it
proc new_clock_buffer {master x y input_net name} {
  set inst [odb::dbInst_create $::block [clock_master $master] $name]
  $inst setLocation [dbu [expr {$x - [micron [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  return $output
}

# Put leaf drivers and the levels above them between a driver's net and its sinks
# A leaf or level with few loads takes a smaller inverter, so that its delay stays near a full one's
# and the sinks of one tap arrive together.
# The sinks go to leaves of at most clock_leaf_sinks, the level above groups at most
# clock_level_fanout leaves and each level above that clock_upper_fanout cells, until the driver's net carries no more than that and at least
# clock_min_levels stand, so that small taps see the stages of large ones. A tap stops at that
# count and drives the cells of its top level, however many.
proc build_levels {driver_net name {max_levels 0}} {
  set points {}
  foreach iterm [$driver_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend points [list $iterm {*}[iterm_xy $iterm]]
  }
  set leaf_count [expr {int(ceil([llength $points] / double($::clock_leaf_sinks)))}]
  set groups [compact_groups [partition_points $points $leaf_count]]
  set level 0
  while {1} {
    set cells {}
    foreach group $groups index [lsearch -all $groups *] {
      lassign [mean_xy [lmap point $group {lrange $point 1 2}]] x y
      set sizes [expr {$level == 0 ? $::clock_leaf_sizes : ($level == 1 ? $::clock_level_sizes : [list 0 $::clock_level_master])}]
      set master [lindex $sizes end]
      foreach {most size} $sizes {
        if {[llength $group] <= $most} {
          set master $size
          break
        }
      }
      set net [new_clock_buffer $master $x $y $driver_net ${name}_${level}_$index]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend cells [list [$net getName] $x $y]
    }
    incr ::clock_level_cells [llength $cells]
    if {[llength $cells] <= ($level ? $::clock_upper_fanout : $::clock_level_fanout) && $level + 1 >= $::clock_min_levels} {
      return [incr level]
    }
    if {$max_levels && $level + 1 >= $max_levels} {
      return [incr level]
    }
    set fanout [expr {$level ? $::clock_upper_fanout : $::clock_level_fanout}]
    set groups [partition_points [lmap cell $cells {list [[$::block findNet [lindex $cell 0]] getFirstDriverInst] \
      [lindex $cell 1] [lindex $cell 2]}] [expr {int(ceil([llength $cells] / double($fanout)))}]]
    set groups [lmap group $groups {lmap point $group {list [[lindex $point 0] findITerm A] {*}[lrange $point 1 2]}}]
    incr level
  }
}

# Build the levels below every tap, each to the same depth
set clock_level_cells 0
set tap_levels [dict create]
foreach tap_net $tap_nets {
  set depth [build_levels [$block findNet $tap_net] [regsub {_net$} $tap_net {}] $clock_min_levels]
  dict incr tap_levels $depth
}
puts "clock levels: taps by levels below them: [dict get $tap_levels]"

# Give every gate of registers a root buffer beside it and the levels below that
# A gate cell reaches the 0.23 ns edge at about 40 fF, so it drives one buffer and the buffer the rest.
# The buffer keeps the gate's registers on its phase below the two inverting levels.
set gate_roots {}
foreach gate $lane_gates {
  if {$gate in $coarse_gates} continue
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set name clk_gate_[llength $gate_roots]
  set root_net [new_clock_buffer $clock_gate_root_master [micron $x] [micron $y] $gate_net ${name}_root]
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "${name}_root"} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  set depth [build_levels $root_net $name $clock_min_levels]
  if {$depth % 2} {
    error "clock levels: [$gate getName] has $depth inverting levels below its root buffer"
  }
  lappend gate_roots [$block findInst ${name}_root]
  puts "clock levels: [$gate getName] drives ${name}_root and $depth levels below it"
}

# Give each macro pin of a gate far from it a pair of inverters of its own, fed from a buffer beside the gate
# A bank gate stands halfway between the bank's two clock pins, some 400 um apart. Buffers there left
# 240 um runs whose extracted edges reached 0.24 to 0.33 ns. The gate drives one clkbuf_8, whose light
# input keeps the gate's edge fast, and each pin's first clkinv_8 stands beside it and its second
# halfway, which keeps the phase.
foreach gate $macro_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [micron $gate_x]
  set gate_y [micron $gate_y]
  set far [lmap pin $pins {expr {abs([lindex [iterm_xy $pin] 0] - $gate_x) + \
    abs([lindex [iterm_xy $pin] 1] - $gate_y) > $clock_macro_pin_reach_um ? $pin : [continue]}}]
  if {![llength $far]} continue
  set name clk_gate_[llength $gate_roots]
  set root_net [new_clock_buffer $clock_gate_root_master $gate_x $gate_y $gate_net ${name}_root]
  foreach pin $pins index [lsearch -all $pins *] {
    lassign [iterm_xy $pin] x y
    set net [new_clock_buffer $clock_macro_stage_master [expr {$gate_x + ($x - $gate_x) / 16}] \
      [expr {$gate_y + ($y - $gate_y) / 16}] $root_net ${name}_${index}_near]
    set net [new_clock_buffer $clock_macro_stage_master [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}] \
      $net ${name}_$index]
    $pin disconnect
    $pin connect $net
  }
  lappend gate_roots [$block findInst ${name}_root]
  puts "clock levels: [$gate getName] drives ${name}_root and two inverters towards each of [llength $pins] macro pins"
}
puts "clock levels: $clock_level_cells cells below the taps and gate roots"
