# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(NETLIST)
link_design $block_name
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [micron [$site getHeight]]
set met4_pitch [micron [[$tech findLayer met4] getPitch]]

# Measure the cells as they will enter placement, flops as scan flops
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: %d cells after scan swap, %d flops, %.0f um2" \
  [llength [$block getInsts]] $flop_count $cell_area]

# Count signal pins on each edge of a macro as placed
proc placed_edge_pins {master orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set counts {W 0 E 0 S 0 N 0}
  set turn [dict get {
    R0   {W W E E S S N N}
    MY   {W E E W S S N N}
    MX   {W W E E S N N S}
    R180 {W E E W S N N S}
  } $orient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    dict incr counts [dict get $turn $edge]
  }
  return $counts
}

# Find the macros and the pins that face each channel
set macro_area 0.0
set rows {}
foreach {row plan} $macro_rows {
  set macros {}
  foreach {key master_name orient} $plan {
    set inst [find_macro $key $master_name]
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros [dict create key $key inst $inst orient $orient \
      width [micron [$master getWidth]] height [micron [$master getHeight]] \
      pins [placed_edge_pins $master $orient]]
  }
  dict set rows $row $macros
}

# Size each channel from the pins that face it
set bottom_ports 0
foreach pattern [dict get $port_edges bottom] {
  incr bottom_ports [llength [get_ports $pattern]]
}
set port_span [expr {$bottom_ports * $port_pitch_tracks \
  * [micron [[$tech findLayer met2] getPitch]]}]
dict for {row macros} $rows {
  set gaps {}
  set width 0.0
  for {set i 0} {$i <= [llength $macros]} {incr i} {
    set pins 0
    set sides 0
    if {$i > 0} {
      incr pins [dict get [lindex $macros $i-1] pins E]
      incr sides
    }
    if {$i < [llength $macros]} {
      incr pins [dict get [lindex $macros $i] pins W]
      incr sides
    }
    set gap [expr {$sides * $halo_um + $pins * $pin_track_um}]
    if {$row eq "south" && $i == $apb_channel + 1} {
      set gap [expr {max($gap, 2 * $halo_um + $port_span)}]
    }
    if {$row ne "centre" && ($i == 0 || $i == [llength $macros])} {
      set gap 0.0
    }
    lappend gaps $gap
    set width [expr {$width + $gap}]
  }
  foreach macro $macros {
    set width [expr {$width + [dict get $macro width]}]
  }
  dict set row_gaps $row $gaps
  dict set row_width $row $width
  puts [format "floorplan: %s row %.1f um wide, channels %s" $row $width \
    [lmap gap $gaps {format %.1f $gap}]]
}

# Size the core
# Give each channel two met4 pitches to absorb the snapping of the macros to the met4 tracks
set core_width 0.0
dict for {row width} $row_width {
  set snapped [expr {ceil(($width + 2 * [llength [dict get $row_gaps $row]] * $met4_pitch) / $met4_pitch) * $met4_pitch}]
  set core_width [expr {max($core_width, $snapped)}]
}
set core_height $core_height_um
set aspect [expr {$core_width / $core_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, macros %.0f um2, utilization %.2f %%" \
  $core_width $core_height $aspect $macro_area [expr {100 * $utilization}]]
if {$aspect > $aspect_max || 1.0 / $aspect > $aspect_max} {
  error "core aspect [format %.3f $aspect] is over $aspect_max: the macro rows need another arrangement"
}

# Place die and core
lassign $core_margin_um margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# Share out the spare width of a row in proportion to its channels
proc spread_gaps {gaps spare} {
  set total [tcl::mathop::+ {*}$gaps]
  return [lmap gap $gaps {expr {$gap + $spare * $gap / $total}}]
}

# Find the heights of the bands
set north_height [lindex [lsort -real [lmap m [dict get $rows north] {dict get $m height}]] end]
set south_height [lindex [lsort -real [lmap m [dict get $rows south] {dict get $m height}]] end]
set centre_height [lindex [lsort -real [lmap m [dict get $rows centre] {dict get $m height}]] end]
set band_height [expr {$core_height - $north_height - $south_height - $centre_height}]
set write_band [expr {round((1.0 - $read_band_share) * $band_height / $row_height) * $row_height}]
puts [format "floorplan: read band %.1f um, write band %.1f um" \
  [expr {$band_height - $write_band}] $write_band]
set row_y [dict create \
  north  [expr {$core_y1 - $north_height}] \
  centre [expr {$core_y0 + $south_height + $write_band}] \
  south  $core_y0]

# Place the macros in their rows
dict for {row macros} $rows {
  set gaps [spread_gaps [dict get $row_gaps $row] [expr {$core_width - [dict get $row_width $row]}]]
  dict set row_gaps $row $gaps
  set x [expr {$core_x0 + [lindex $gaps 0]}]
  set i 0
  foreach macro $macros {
    set y [dict get $row_y $row]
    if {$row eq "north"} {
      set y [expr {$core_y1 - [dict get $macro height]}]
    }
    set width [dict get $macro width]
    set place_x [expr {ceil($x / $met4_pitch - 1e-6) * $met4_pitch}]
    if {$row ne "centre" && $i == [llength $macros] - 1} {
      set place_x [expr {floor(($core_x1 - $width) / $met4_pitch + 1e-6) * $met4_pitch}]
    }
    set inst [dict get $macro inst]
    place_macro -macro_name [$inst getName] -location [list $place_x $y] \
      -orientation [dict get $macro orient] -exact
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %-12s %-4s at %8.2f %8.2f" [dict get $macro key] \
      [dict get $macro orient] $place_x $y]
    incr i
    set x [expr {$place_x + $width + [lindex $gaps $i]}]
  }
}

# Hold the side channels to a low density for the wires that leave their mouths
dict for {row macros} $rows {
  for {set i 1} {$i < [llength $macros]} {incr i} {
    set west [[dict get [lindex $macros $i-1] inst] getBBox]
    set east [[dict get [lindex $macros $i] inst] getBBox]
    set low [expr {max([micron [$west yMin]], [micron [$east yMin]])}]
    set high [expr {min([micron [$west yMax]], [micron [$east yMax]])}]
    create_blockage -region [list [expr {[micron [$west xMax]] + $halo_um}] $low \
      [expr {[micron [$east xMin]] - $halo_um}] $high] -max_density [expr {round(100 * $channel_density)}]
  }
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance_um -tapcell_master $tap_master \
  -halo_width_x $halo_um -halo_width_y $halo_um

# Route signals on met1 to met4
$block setMinRoutingLayer [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

# Constrain the ports to their edges beside the write band
# The ports serve the ingress, the scheduler and the egress, and the ends of the bank row are left
# to the wires between the bands.
set west_low [expr {$core_y0 + $south_height + $halo_um}]
set west_high [expr {[dict get $row_y centre] - $halo_um}]
set south_macros [dict get $rows south]
set apb_west [[[dict get [lindex $south_macros $apb_channel] inst] getBBox] xMax]
set apb_east [[[dict get [lindex $south_macros $apb_channel+1] inst] getBBox] xMin]
set regions [dict create \
  left   "left:$west_low-$west_high" \
  right  "right:$west_low-$west_high" \
  bottom "bottom:[expr {[micron $apb_west] + $halo_um}]-[expr {[micron $apb_east] - $halo_um}]"]
dict for {edge patterns} $port_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![string match $scan_in_port* $name] && ![string match $scan_out_port* $name]} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

# Spread the scan ports from south to north in chain order, as the chains are stitched
set span [expr {($west_high - $west_low) / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
  set low [expr {$west_low + $k * $span}]
  set high [expr {$low + $span}]
  set_io_pin_constraint -pin_names "$scan_in_port\[$k\]" -region left:$low-$high
  set_io_pin_constraint -pin_names "$scan_out_port\[$k\]" -region right:$low-$high
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance $port_pitch_tracks -min_distance_in_tracks

# Swap the flops for scan flops and build the power grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] power_grid.tcl]

write_stage 1_floorplan
