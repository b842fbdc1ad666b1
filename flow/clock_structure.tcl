# Clock structure of clk

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm $clock_structure_port] getNet]

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock structure: no master $name"
  }
  return $master
}

proc inverts {master} {
  return [string match *clkinv* $master]
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [micron $x] [micron $y]]
}

proc mean_xy {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Count the inversions of a tap and the levels below it
# Every register must see the port's rising edge, so a tap's input must see the port inverted
# where the tap and its levels invert an odd number of times.
set tap_phase [expr {([inverts $clock_tap_master] + [inverts $clock_leaf_master] \
  + ($clock_min_levels - 1) * [inverts $clock_level_master]) % 2}]
puts "clock structure: taps take the port's edge [expr {$tap_phase ? "inverted" : "as it is"}]"

# Find the macro rows and the bands between them
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_bottoms [$box yMin] $box
  }
}
if {[dict size $row_bottoms] != 3} {
  error "clock structure: [dict size $row_bottoms] macro rows found, three expected"
}
set row_keys [lsort -integer [dict keys $row_bottoms]]
set south_top [micron [[lindex [dict get $row_bottoms [lindex $row_keys 0]] 0] yMax]]
set centre_boxes [dict get $row_bottoms [lindex $row_keys 1]]
set centre_bottom [micron [[lindex $centre_boxes 0] yMin]]
set centre_top [micron [[lindex $centre_boxes 0] yMax]]
set north_bottom [micron [[lindex [dict get $row_bottoms [lindex $row_keys 2]] 0] yMin]]
set write_band_y [expr {($south_top + $centre_bottom) / 2}]
set read_band_y [expr {($centre_top + $north_bottom) / 2}]

# Put the middle in the centre-row channel that holds the core's centre
set core [$block getCoreArea]
set core_centre_x [expr {([micron [$core xMin]] + [micron [$core xMax]]) / 2}]
set edges [list [micron [$core xMin]]]
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $centre_boxes] {
  lappend edges [micron [$box xMin]] [micron [$box xMax]]
}
lappend edges [micron [$core xMax]]
set middle_x ""
foreach {left right} $edges {
  if {$core_centre_x >= $left && $core_centre_x <= $right} {
    set middle_x [expr {($left + $right) / 2}]
  }
}
if {$middle_x eq ""} {
  error "clock structure: the core's centre lies under a centre-row macro"
}
set middle_y [expr {($centre_bottom + $centre_top) / 2}]
puts [format "clock structure: bands at y %.1f and %.1f um, middle at (%.1f, %.1f) um" \
  $write_band_y $read_band_y $middle_x $middle_y]

# Sort the loads of the clock port into sinks and product-lane gates
set sinks {}
set lane_gates {}
set macro_gates {}
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && [llength [gate_loads $inst]] > $clock_lane_gate_min_loads} {
    lappend lane_gates $inst
    continue
  }
  if {[is_clock_gate $inst]} {
    lappend macro_gates $inst
    continue
  }
  lappend sinks [list $iterm {*}[iterm_xy $iterm]]
}
puts "clock structure: [llength $sinks] sinks on the taps, [llength $macro_gates] macro gates,\
  [llength $lane_gates] product-lane gates"

# Place the macro gates beside their pins
# A gate of two pins, on the bottom and top edges of a bank, goes into the channel west of the bank at
# the point that halves the way between the pins, which keeps it out of the macro's blockage. The
# bank at the core's west edge takes the channel to its east, which the distribution passes.
foreach gate $macro_gates {
  set loads [gate_loads $gate]
  set points [lmap load $loads {iterm_xy $load}]
  if {[llength $loads] == 1} {
    lassign [lindex $points 0] x y
  } else {
    set macro_box [[[lindex $loads 0] getInst] getBBox]
    set west ""
    set east [micron [$core xMax]]
    foreach box $centre_boxes {
      if {[$box xMax] <= [$macro_box xMin]} {
        set west [expr {$west eq "" ? [micron [$box xMax]] : max($west, [micron [$box xMax]])}]
      }
      if {[$box xMin] >= [$macro_box xMax]} {
        set east [expr {min($east, [micron [$box xMin]])}]
      }
    }
    if {$west ne ""} {
      set x [expr {($west + [micron [$macro_box xMin]]) / 2}]
    } else {
      set x [expr {([micron [$macro_box xMax]] + $east) / 2}]
    }
    lassign [lsort -real -index 1 $points] low high
    set y [expr {([lindex $low 1] + [lindex $high 1] + abs([lindex $high 0] - $x) - abs([lindex $low 0] - $x)) / 2}]
  }
  $gate swapMaster [clock_master $clock_macro_gate_master]
  $gate setLocation [dbu $x] [dbu $y]
  puts [format "clock structure: %s as %s beside its %d macro pins at (%.1f, %.1f) um" [$gate getName] \
    $clock_macro_gate_master [llength $loads] $x $y]
}

# Size the product-lane gates and place each at the middle of its registers
foreach gate $lane_gates {
  $gate swapMaster [clock_master $clock_lane_gate_master]
  lassign [mean_xy [lmap load [gate_loads $gate] {iterm_xy $load}]] x y
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  puts [format "clock structure: %s as %s at (%.1f, %.1f) um" [$gate getName] $clock_lane_gate_master $x $y]
}

# Split a list of {item x y} into a given number of groups of nearly equal count
# Each split halves the longer side of the group's box, so the groups stay compact.
proc partition_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $points]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat [partition_points [lrange $sorted 0 $cut-1] $first_count] \
    [partition_points [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Sort the sinks into the bands and the channels
set write_sinks {}
set read_sinks {}
set channel_sinks {}
foreach sink $sinks {
  set y [lindex $sink 2]
  if {$y >= $south_top && $y <= $centre_bottom} {
    lappend write_sinks $sink
  } elseif {$y >= $centre_top && $y <= $north_bottom} {
    lappend read_sinks $sink
  } else {
    lappend channel_sinks $sink
  }
}

# Group the sinks in the channels by channel, above and below the middle
# A group too small for a tap of its own joins the band on its side.
set channel_groups {}
set group {}
foreach sink [lsort -real -index 1 $channel_sinks] {
  if {[llength $group] && [lindex $sink 1] - [lindex $group end 1] > $clock_channel_gap_um} {
    lappend channel_groups $group
    set group {}
  }
  lappend group $sink
}
if {[llength $group]} {
  lappend channel_groups $group
}
set channel_parts {}
foreach group $channel_groups {
  set below [lmap sink $group {expr {[lindex $sink 2] < $middle_y ? $sink : [continue]}}]
  set above [lmap sink $group {expr {[lindex $sink 2] >= $middle_y ? $sink : [continue]}}]
  foreach part [list $below $above] band {write read} {
    if {[llength $part] >= $clock_channel_tap_min} {
      lappend channel_parts $part
    } else {
      lappend ${band}_sinks {*}$part
    }
  }
}
# Allot the taps by sink count
# Each band has the same number of columns, so that both see the same stages, and a column stacks as
# many taps as keep each within a tap's sinks. Registers behind the gates have
# trees of their own and do not count.
set tap_size $clock_tap_sinks
set columns {}
foreach {band band_sinks band_y} [list write $write_sinks $write_band_y read $read_sinks $read_band_y] {
  set taps_per_column [expr {max(1, int(ceil([llength $band_sinks] / double($tap_size) / $clock_columns)))}]
  set weighted [lsort -real -index 1 $band_sinks]
  set bounds {}
  for {set i 1} {$i < $clock_columns} {incr i} {
    lappend bounds [lindex $weighted [expr {$i * [llength $weighted] / $clock_columns}] 1]
  }
  lappend bounds 1e9
  set low -1e9
  foreach high $bounds {
    set column_sinks [lmap sink $band_sinks {expr {[lindex $sink 1] >= $low && [lindex $sink 1] < $high ? $sink : [continue]}}]
    set low $high
    set taps {}
    foreach tap_sinks [partition_points $column_sinks $taps_per_column] {
      lappend taps [list [mean_xy [lmap sink $tap_sinks {lrange $sink 1 2}]] $tap_sinks]
    }
    set column_x [lindex [mean_xy [lmap sink $column_sinks {lrange $sink 1 2}]] 0]
    lappend columns [list $band $column_x $band_y $taps]
  }
  puts "clock structure: $band band, [llength $band_sinks] sinks, $clock_columns columns of $taps_per_column taps"
}

# Give each channel part taps of its own, on the nearest column that has none yet
# A channel tap lies far from its column, so it stands halfway along the way, and a column's net
# carries the wire of one such tap at most.
set channel_taps {}
foreach part $channel_parts {
  foreach tap_sinks [partition_points $part [expr {int(ceil([llength $part] / $tap_size))}]] {
    lappend channel_taps [list [mean_xy [lmap sink $tap_sinks {lrange $sink 1 2}]] $tap_sinks channel]
  }
}
foreach tap $channel_taps {
  lassign [lindex $tap 0] tap_x tap_y
  set best ""
  set best_distance 1e9
  foreach column $columns index [lsearch -all $columns *] {
    lassign $column band column_x column_y taps
    set has_channel [llength [lmap item $taps {expr {[llength $item] > 2 ? 1 : [continue]}}]]
    if {$has_channel && [llength $channel_taps] <= [llength $columns]} continue
    set distance [expr {abs($column_x - $tap_x) + abs($column_y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lset columns $best 3 [concat [lindex $columns $best 3] [list $tap]]
}
puts "clock structure: [llength [concat {*}$channel_parts]] sinks in the channels on [llength $channel_taps] taps"

# Give each gate to the column nearest it
# The tree builder never sees the gates, so it balances no tap against a gate's branch. The gates are
# fed from their final points once the trees stand.
set column_gates [dict create]
set coarse_gates [lmap gate $lane_gates {expr {[llength [gate_loads $gate]] > $clock_coarse_gate_min_loads ? $gate : [continue]}}]
foreach gate [concat $lane_gates $macro_gates] {
  if {$gate in $coarse_gates} continue
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e9
  foreach column $columns index [lsearch -all $columns *] {
    lassign $column band column_x column_y
    set distance [expr {abs($column_x - [micron $gate_x]) + abs($column_y - [micron $gate_y])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend column_gates $best $gate
}

# Build the distribution as a tree of nodes
# A node is {x y children}; a column node's children are its taps and gates.
proc node_tree {items} {
  if {[llength $items] == 1} {
    return [lindex $items 0]
  }
  set half [expr {[llength $items] / 2}]
  set left [node_tree [lrange $items 0 $half-1]]
  set right [node_tree [lrange $items $half end]]
  set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  set y [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
  return [list $x $y [list $left $right]]
}
set band_trees {}
foreach band {write read} {
  set items {}
  foreach column $columns index [lsearch -all $columns *] {
    lassign $column column_band column_x column_y taps
    if {$column_band ne $band} continue
    set children {}
    foreach tap $taps {
      lappend children [list tap {*}$tap]
    }
    if {[dict exists $column_gates $index]} {
      foreach gate [dict get $column_gates $index] {
        lappend children [list gate $gate]
      }
    }
    lappend items [list $column_x $column_y $children]
  }
  lappend band_trees [node_tree $items]
}
set distribution [list $middle_x $middle_y $band_trees]

# Space the stages by the load that keeps a stage's edge within its aim at the slow corner
set stage_pin_ff [expr {1000 * [tcl::mathfunc::max {*}[lmap pin [get_lib_pins */$clock_stage_master/A] {get_property $pin capacitance}]]}]
set stage_span_um [expr {($clock_stage_load_ff - $stage_pin_ff) / $clock_wire_ff_per_um}]
puts [format "clock structure: %s stages at most %.0f um apart, %.1f fF a pin" $clock_stage_master $stage_span_um $stage_pin_ff]

# Count the repeaters on each level
# Each edge starts with a branch driver of its own at the node, so a branch point costs no reach
# beyond the input pins of the branch drivers at the far end, and every edge of one level gets the
# repeaters of its longest, so that every tap sees the same stages.
proc is_channel_tap {item} {
  return [expr {[lindex $item 0] eq "tap" && [llength $item] > 3}]
}

proc level_edges {node level} {
  lassign $node x y children
  if {[lindex $node 0] in {tap gate}} {
    return
  }
  foreach child $children {
    if {[lindex $child 0] in {tap gate}} continue
    lassign $child child_x child_y
    set grandchildren [llength [lmap item [lindex $child 2] {expr {[lindex $item 0] in {tap gate} ? [continue] : 1}}]]
    set lengths [list [expr {abs($child_x - $x) + abs($child_y - $y) + max(0, $grandchildren - 1) * $::stage_pin_ff / $::clock_wire_ff_per_um}]]
    foreach item [lindex $child 2] {
      if {[is_channel_tap $item]} {
        lassign [lindex $item 1] tap_x tap_y
        lappend lengths [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      }
    }
    foreach length $lengths {
      set repeaters [expr {max(0, int(ceil($length / $::stage_span_um)) - 1)}]
      if {![dict exists $::level_repeaters $level] || [dict get $::level_repeaters $level] < $repeaters} {
        dict set ::level_repeaters $level $repeaters
      }
    }
    level_edges $child [expr {$level + 1}]
  }
}
set level_repeaters [dict create]
level_edges $distribution 0

# Give the edges into the columns a repeater at least
# Without one, a column's taps hang on the net of the branch driver at the column's parent, which then
# spans the edge and the whole column.
set column_level [tcl::mathfunc::max {*}[dict keys $level_repeaters]]
dict set level_repeaters $column_level [expr {max(1, [dict get $level_repeaters $column_level])}]

# Place the stages at computed points
set stage_count 0
set stage_nets {}
proc new_stage {master x y input_net name {structure 1}} {
  incr ::stage_count
  set inst [odb::dbInst_create $::block [clock_master $master] ${name}]
  $inst setLocation [dbu [expr {$x - [micron [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output
    }
  }
  if {$structure} {
    lappend ::stage_nets [$output getName]
  }
  return $output
}

# Run an edge from a node to a child, its branch driver at the node and its repeaters evenly along the way
# An edge from the centre row runs to its band first, so that no repeater lands in the channels between
# the banks.
proc run_edge {net from_x from_y to_x to_y repeaters name {driver ""}} {
  set net [new_stage [expr {$driver eq "" ? $::clock_node_master : $driver}] $from_x $from_y $net ${name}_b]
  if {$from_y > $::centre_bottom && $from_y < $::centre_top} {
    set path [list [list $from_x $from_y] [list $from_x $to_y] [list $to_x $to_y]]
  } else {
    set path [list [list $from_x $from_y] [list $to_x $from_y] [list $to_x $to_y]]
  }
  set total [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set along [expr {$total * $i / ($repeaters + 1)}]
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
      set piece [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
      if {$along <= $piece} break
      set along [expr {$along - $piece}]
    }
    set fraction [expr {$piece > 0 ? $along / $piece : 0}]
    set x [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $fraction}]
    set y [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $fraction}]
    set net [new_stage $::clock_stage_master $x $y $net ${name}_r$i]
  }
  return $net
}

# Drive a node's children, which are nodes, taps or gates
set tap_nets {}
set tap_sinks [dict create]
proc build_node {node net level name} {
  lassign $node x y children
  set repeaters [expr {[dict exists $::level_repeaters $level] ? [dict get $::level_repeaters $level] : 0}]
  foreach child $children index [lsearch -all $children *] {
    switch [lindex $child 0] {
      tap {
        lassign $child kind position sinks
        lassign $position tap_x tap_y
        set tap_name clk_tap_[llength $::tap_nets]
        set tap_net [new_stage $::clock_tap_master $tap_x $tap_y $net $tap_name 0]
        lappend ::tap_nets [$tap_net getName]
        foreach sink $sinks {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $tap_net
        }
        dict set ::tap_sinks [$tap_net getName] [llength $sinks]
      }
      gate {
        set gate [lindex $child 1]
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      default {
        lassign $child child_x child_y grandchildren
        set column [lmap item $grandchildren {expr {[is_channel_tap $item] ? [continue] : $item}}]
        set child_net [run_edge $net $x $y $child_x $child_y $repeaters ${name}_$index]
        build_node [list $child_x $child_y $column] $child_net [expr {$level + 1}] ${name}_$index

        # Give each channel tap an edge of its own from the column's parent, with the column's stages
        # Its inverter input and long wire on the column's net would slow the band taps there.
        foreach item $grandchildren {
          if {![is_channel_tap $item]} continue
          lassign [lindex $item 1] tap_x tap_y
          set edge_name ${name}_${index}_c[llength $::tap_nets]
          set tap_feed [run_edge $net $x $y $tap_x $tap_y $repeaters $edge_name]
          build_node [list $tap_x $tap_y [list [lrange $item 0 2]]] $tap_feed [expr {$level + 1}] $edge_name
        }
      }
    }
  }
}

# Run the trunk from the port to the middle, horizontal first
set port_box [[$block findBTerm $clock_structure_port] getBBox]
set port_x [micron [$port_box xMin]]
set port_y [expr {([micron [$port_box yMin]] + [micron [$port_box yMax]]) / 2}]
set trunk_length [expr {abs($middle_x - $port_x) + abs($middle_y - $port_y)}]
set trunk_stages [expr {int(ceil($trunk_length / $stage_span_um))}]

# Choose the trunk's stage count for the phase at the taps
# Every trunk cell is an inverter. Where the count to the taps has the wrong parity, the trunk gives
# up a stage if its spans stay within the stretch, and takes one more otherwise.
set above_trunk [expr {[tcl::mathop::+ 0 {*}[dict values $level_repeaters]] \
  + ([inverts $clock_node_master] ? [dict size $level_repeaters] : 0)}]
if {(1 + $trunk_stages + $above_trunk) % 2 != $tap_phase} {
  if {$trunk_stages > 1 && $trunk_length / ($trunk_stages - 1) <= $clock_trunk_stretch * $stage_span_um} {
    incr trunk_stages -1
  } else {
    incr trunk_stages
  }
}
set first_master $clock_stage_master
puts [format "clock structure: trunk of %d inverters over %.0f um, %d below it to a band tap" \
  [expr {$trunk_stages + 1}] $trunk_length $above_trunk]
set net [new_stage $first_master [expr {$port_x + $clock_port_stage_um}] $port_y $clock_port_net clk_trunk_0]
for {set i 1} {$i <= $trunk_stages} {incr i} {
  set along [expr {$trunk_length * $i / $trunk_stages}]
  set run_x [expr {abs($middle_x - $port_x)}]
  if {$along <= $run_x} {
    set x [expr {$port_x + $along}]
    set y $port_y
  } else {
    set x $middle_x
    set y [expr {$port_y + ($along - $run_x) * ($middle_y > $port_y ? 1 : -1)}]
  }
  set net [new_stage $clock_stage_master $x $y $net clk_trunk_$i]
}
build_node $distribution $net 0 clk_dist

# Give each coarse gate a distribution of its own, down to taps of the band taps' size
# Such a gate spans hundreds of micrometres of its band, so it stands at the root of a tree built like
# the bands' trees, on a power of two of taps so that every tap sees the same stages, the smaller of
# the two nearest the band taps' size, since an inverter tap carries no more. The gate drives one
# clkbuf_8, since two inverter inputs took its edge over the limit, and an inverter follows where the
# taps need the phase turned. The gate's cell has no copy, so the buffer's light input is what keeps
# its edge within the limit once the tree stage splits a slow root.
set band_levels $level_repeaters
foreach gate $coarse_gates index [lsearch -all $coarse_gates *] {
  set points [lmap load [gate_loads $gate] {list $load {*}[iterm_xy $load]}]
  set items {}
  set count [expr {2 ** max(0, int(ceil(log([llength $points] / double($tap_size)) / log(2) - 1e-9)))}]
  foreach group [partition_points $points $count] {
    set position [mean_xy [lmap point $group {lrange $point 1 2}]]
    lappend items [list {*}$position [list [list tap $position $group]]]
  }
  set tree [node_tree $items]
  $gate setLocation [dbu [lindex $tree 0]] [dbu [lindex $tree 1]]
  set level_repeaters [dict create]
  level_edges $tree 0
  set inversions 0
  dict for {level repeaters} $level_repeaters {
    incr inversions [expr {$repeaters + [string match *clkinv* $clock_node_master]}]
  }
  if {[llength $items] == 1} {
    set inversions 0
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set root_net [new_stage $clock_gate_root_master [lindex $tree 0] [lindex $tree 1] $gate_net clk_gate_$index]
  if {$inversions % 2 != $tap_phase} {
    set root_net [new_stage $clock_node_master [lindex $tree 0] [lindex $tree 1] $root_net clk_gate_${index}_turn]
  }
  build_node $tree $root_net 0 clk_gate_$index
  puts [format "clock structure: %s at (%.1f, %.1f) um drives %d taps, repeaters by level %s" [$gate getName] \
    [lindex $tree 0] [lindex $tree 1] [llength $items] [dict values $level_repeaters]]
}
set level_repeaters $band_levels

# Feed each coarse gate from the middle on an edge of its own
# Its first cell is a buffer, whose light input keeps the middle's net fast, and the edge gets one
# inverter more where the count would give the gate the falling edge.
set middle_inverted [expr {([string match *clkinv* $first_master] + $trunk_stages) % 2}]
foreach gate $coarse_gates index [lsearch -all $coarse_gates *] {
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [micron $gate_x]
  set gate_y [micron $gate_y]
  set length [expr {abs($gate_x - $middle_x) + abs($gate_y - $middle_y)}]
  set repeaters [expr {max(0, int(ceil($length / $stage_span_um)) - 1)}]
  if {($middle_inverted + [string match *clkinv* $clock_gate_edge_master] + $repeaters) % 2} {
    incr repeaters
  }
  set gate_net [run_edge $net $middle_x $middle_y $gate_x $gate_y $repeaters clk_gate_edge_$index $clock_gate_edge_master]
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $gate_net
  puts [format "clock structure: %s fed from the middle over %.0f um with %d repeaters" [$gate getName] $length $repeaters]
}
foreach tap $tap_nets {
  puts "clock structure: $tap drives [dict get $tap_sinks $tap] sinks"
}

# Check that every tap sees the phase of the port that it needs
proc tap_inversions {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_tap_* [$inst getName]] && [[$inst getMaster] getName] eq $::clock_tap_master} {
      lappend found $inverted
    } elseif {[is_clock_gate $inst]} {
      lappend found {*}[tap_inversions [[$inst findITerm GCLK] getNet] $inverted]
    } elseif {[string match clk_* [$inst getName]]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend found {*}[tap_inversions [$output getNet] [expr {$inverted ^ [inverts [[$inst getMaster] getName]]}]]
    }
  }
  return $found
}
set inversions [lsort -unique [tap_inversions $clock_port_net 0]]
if {$inversions ne $tap_phase} {
  error "clock structure: taps see inversions $inversions of the port's edge, $tap_phase needed"
}

# Check that the port now drives the trunk alone
set port_loads [lmap iterm [$clock_port_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
if {$port_loads ne "clk_trunk_0"} {
  error "clock structure: the port still drives [llength $port_loads] loads"
}
