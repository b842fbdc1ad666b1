# Clock tree report

set tag "clock_tree_report:"

proc fail {message} {
  puts "$::tag $message: FAIL"
  exit 1
}

# Check the inputs
foreach variable {TOP CLOCK_REPORT_CLOCK CLOCK_REPORT_LEFS CLOCK_REPORT_LIBERTY CLOCK_REPORT_DEF CLOCK_REPORT_SPEF
  CLOCK_REPORT_SDC CLOCK_REPORT_POWER CLOCK_REPORT_FIGURES CLOCK_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [concat $::env(CLOCK_REPORT_LEFS) $::env(CLOCK_REPORT_LIBERTY) $::env(CLOCK_REPORT_DEF) \
  $::env(CLOCK_REPORT_SPEF) $::env(CLOCK_REPORT_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set clock_name $::env(CLOCK_REPORT_CLOCK)

# Read the layout with the slow corner
puts "$tag reading $::env(CLOCK_REPORT_DEF) with $::env(CLOCK_REPORT_SPEF)"
foreach lib $::env(CLOCK_REPORT_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_REPORT_DEF)
read_spef $::env(CLOCK_REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  fail "$::env(CLOCK_REPORT_SDC) defines no clock $clock_name"
}
set source [lindex [$clock sources] 0]

proc loads {driver} {
  set found {}
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {[$load is_load] && ![$load is_hierarchical]} {
      lappend found $load
    }
  }
  $connected finish
  return $found
}

proc carries_clock {pin} {
  expr {$::clock_name in [lmap carried [get_property $pin clocks] {get_name $carried}]}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Walk the network from the port
# Cells are keyed by their DEF names and the port by the empty name. A load with no output that
# carries the clock (an antenna diode) is neither a cell of the network nor a sink.
puts "$tag walking the $clock_name network"
set port [$block findBTerm [get_full_name $source]]
set level() 0
set output() $source
set net() [[$port getNet] getName]
set location() [centre [$port getBBox]]
set children() {}
set sinks_of() {}
set cells {}
set sinks {}
set queue [list {}]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  foreach load [loads $output($driver)] {
    if {[get_property $load is_register_clock]} {
      set db_pin [sta::sta_to_db_pin $load]
      set sink "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
      lappend sinks $sink
      lappend sinks_of($driver) $sink
      set sink_pin($sink) $load
      set driver_of($sink) $driver
      set is_macro($sink) [[[$db_pin getInst] getMaster] isBlock]
      set master_of($sink) [[[$db_pin getInst] getMaster] getName]
      set location($sink) [centre [$db_pin getBBox]]
      continue
    }
    if {[$load is_top_level_port]} continue
    set instance [$load instance]
    set outputs [lmap pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {![carries_clock $pin]} continue
      set pin
    }]
    set db_instance [sta::sta_to_db_inst $instance]
    set name [$db_instance getName]
    if {![llength $outputs] || [info exists level($name)]} continue
    lappend cells $name
    lappend children($driver) $name
    set parent($name) $driver
    set level($name) [expr {$level($driver) + 1}]
    set master_of($name) [[$db_instance getMaster] getName]
    set location($name) [centre [$db_instance getBBox]]
    set output($name) [lindex $outputs 0]
    set db_net [[sta::sta_to_db_pin $output($name)] getNet]
    set net($name) [expr {$db_net eq "NULL" ? "" : [$db_net getName]}]
    set children($name) {}
    set sinks_of($name) {}
    lappend queue $name
  }
}
if {![llength $cells] || ![llength $sinks]} {
  fail "the $clock_name network has [llength $cells] cells and [llength $sinks] sinks"
}
set sink_levels [lsort -integer -unique [lmap sink $sinks {set level($driver_of($sink))}]]
puts "$tag [llength $cells] cells, [llength $sinks] sinks at levels [join $sink_levels ,]"

# Find the latest arrival of the port's rising edge at a pin, in ns
proc arrival {pin} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start pin] eq $::source && [$start edge] eq "^"} {
        lappend found [expr {([$path arrival] - [$start arrival]) * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    fail "no arrival of the rising edge at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$found]
}

# Time every sink
puts "$tag timing [llength $sinks] sinks at the slow corner"
foreach sink $sinks {
  set delay($sink) [arrival $sink_pin($sink)]
}

proc stats {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]
}

proc kind {master} {
  switch -glob $master {
    *dlclkp* { return "clock gate" }
    *inv* { return "inverter" }
    *buf* { return "buffer" }
    default { return "other" }
  }
}

set report [open $::env(CLOCK_REPORT) w]
proc heading {title} {
  puts $::report "\n$title\n[string repeat - [string length $title]]"
}

# Write the summary
set macro_sinks [llength [lmap sink $sinks { if {!$is_macro($sink)} continue; set sink }]]
lassign [stats [lmap sink $sinks {set delay($sink)}]] low mean high
puts $report "Clock $clock_name of $::env(TOP) at ss on [file tail $::env(CLOCK_REPORT_DEF)]"
puts $report "[llength $cells] cells, [llength $sinks] sinks ([expr {[llength $sinks] - $macro_sinks}] register and\
  $macro_sinks macro clock pins), sinks driven from level [lindex $sink_levels 0] to [lindex $sink_levels end]"
puts $report [format "insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (late arrival, derated)" \
  $low $high $mean [expr {$high - $low}]]

# Count the cells by master
heading "Cells by master"
foreach cell $cells {
  incr count($master_of($cell))
}
puts $report [format "%-28s %-11s %6s" master kind cells]
foreach name [lsort [array names count]] {
  puts $report [format "%-28s %-11s %6d" $name [kind $name] $count($name)]
}
puts $report [format "%-28s %-11s %6d" total "" [llength $cells]]

proc routed_length {net} {
  if {$net eq ""} {
    return "-"
  }
  with_output_to_variable text [list report_wire_length -net $net -detailed_route]
  if {![regexp {wire length: ([0-9.]+)} $text -> length]} {
    return "-"
  }
  return $length
}

# List the macro clock pins against the registers' mean
heading "Macro clock pins against the register mean"
set register_mean [lindex [stats [lmap sink $sinks {expr {$is_macro($sink) ? [continue] : $delay($sink)}}]] 1]
puts $report [format "%-44s %9s %9s" pin arrival_ns from_mean]
foreach sink [lsort $sinks] {
  if {!$is_macro($sink)} continue
  puts $report [format "%-44s %9.3f %+9.3f" [string map {\\ ""} $sink] $delay($sink) [expr {$delay($sink) - $register_mean}]]
}
puts $report [format "register mean %.3f ns" $register_mean]

# Trace the latest, earliest and nearest sinks to the port
set ranked [lmap entry [lsort -real -index 1 [lmap sink $sinks {list $sink $delay($sink)}]] {lindex $entry 0}]
lassign $location() port_x port_y
set nearest [lindex [lsort -real -index 1 [lmap sink $sinks {
  lassign $location($sink) x y
  list $sink [expr {abs($x - $port_x) + abs($y - $port_y)}]
}]] 0 0]
puts "$tag tracing the latest, earliest and nearest sinks"
foreach {label sink} [list "latest sink" [lindex $ranked end] "earliest sink" [lindex $ranked 0] \
  "sink nearest the port" $nearest] {
  heading "Levels to the $label, [string map {\\ ""} $sink]"
  set chain {}
  for {set cell $driver_of($sink)} {$cell ne ""} {set cell $parent($cell)} {
    set chain [linsert $chain 0 $cell]
  }
  puts $report [format "%5s  %-30s %-10s %8s %8s %6s %8s %8s %8s" \
    level cell master x_um y_um fanout wire_um arrival stage_ns]
  set previous 0.0
  foreach cell [concat {{}} $chain] {
    lassign $location($cell) x y
    set fanout [expr {[llength $children($cell)] + [llength $sinks_of($cell)]}]
    set name [expr {$cell eq "" ? [$port getName] : $cell}]
    set kind [expr {$cell eq "" ? "port" : $master_of($cell)}]
    set time [arrival $output($cell)]
    puts $report [format "%5d  %-30s %-10s %8.1f %8.1f %6d %8s %8.3f %8.3f" $level($cell) $name \
      [string map {sky130_fd_sc_hd__ ""} $kind] $x $y $fanout [routed_length $net($cell)] $time \
      [expr {$time - $previous}]]
    set previous $time
  }
  lassign $location($sink) x y
  puts $report [format "%5s  %-30s %-10s %8.1f %8.1f %6s %8s %8.3f %8.3f" sink "(clock pin)" \
    [string map {sky130_fd_sc_hd__ ""} $master_of($sink)] $x $y - - $delay($sink) [expr {$delay($sink) - $previous}]]
}
puts $report "\nwire_um is the routed length in the DEF of the net that a row drives, and arrival is at its output."

# Count sinks per leaf driver
heading "Sinks per leaf driver"
set leaves [lmap cell $cells { if {![llength $sinks_of($cell)]} continue; set cell }]
set per_leaf [lmap cell $leaves {llength $sinks_of($cell)}]
lassign [stats $per_leaf] low mean high
puts $report [format "%d leaf drivers with %.2f sinks each on average, %d to %d" [llength $leaves] $mean $low $high]
foreach sinks_here $per_leaf {
  incr bin([expr {($sinks_here - 1) / 4}])
}
set widest [tcl::mathfunc::max {*}[lmap {key value} [array get bin] {set value}]]
foreach key [lsort -integer [array names bin]] {
  puts $report [format "%2d to %2d sinks %6d  %s" [expr {$key * 4 + 1}] [expr {$key * 4 + 4}] $bin($key) \
    [string repeat # [expr {int(ceil(40.0 * $bin($key) / $widest))}]]]
}

# Find the macro rows
set rows {}
foreach box [lsort -real -index 1 [lmap instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  list [$instance getName] [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]
}]] {
  lassign $box name bottom top
  if {[llength $rows] && $bottom < [lindex $rows end 1]} {
    lset rows end 1 [expr {max($top, [lindex $rows end 1])}]
  } else {
    lappend rows [list $bottom $top]
  }
}
if {[llength $rows] != 3} {
  fail "expected macro rows south, centre and north in the DEF, found [llength $rows]"
}
lassign $rows south centre north

# Count sinks by band
heading "Sinks by band"
set bands [list \
  "south row" 0 [lindex $south 1] \
  "write band" [lindex $south 1] [lindex $centre 0] \
  "bank row channels" [lindex $centre 0] [lindex $centre 1] \
  "read band" [lindex $centre 1] [lindex $north 0] \
  "north row" [lindex $north 0] [expr {[[$block getDieArea] yMax] / double($micron)}]]
foreach sink $sinks {
  set y [lindex $location($sink) 1]
  foreach {band bottom top} $bands {
    if {$y < $top} break
  }
  incr band_count($band,$is_macro($sink))
}
puts $report [format "%-18s %8s %8s %10s %11s %7s" band from_um to_um registers macro_pins total]
foreach {band bottom top} $bands {
  set registers [expr {[info exists band_count($band,0)] ? $band_count($band,0) : 0}]
  set macros [expr {[info exists band_count($band,1)] ? $band_count($band,1) : 0}]
  puts $report [format "%-18s %8.1f %8.1f %10d %11d %7d" $band $bottom $top $registers $macros \
    [expr {$registers + $macros}]]
}
puts $report "A sink is placed by its clock pin. The rows span the macros' own outlines, halos excluded."

proc sinks_below {cell} {
  set found $::sinks_of($cell)
  foreach child $::children($cell) {
    lappend found {*}[sinks_below $child]
  }
  return $found
}

# Count sinks per tap
heading "Sinks per tap"
set taps [lsearch -all -inline -glob $cells clk_tap*]
if {![llength $taps]} {
  puts $report "no taps"
} else {
  puts $report [format "%-34s %6s %6s %8s %8s %8s" tap level sinks min_ns mean_ns max_ns]
}
foreach tap $taps {
  set below [sinks_below $tap]
  if {![llength $below]} {
    puts $report [format "%-34s %6d %6d" $tap $level($tap) 0]
    continue
  }
  lassign [stats [lmap sink $below {set delay($sink)}]] low mean high
  puts $report [format "%-34s %6d %6d %8.3f %8.3f %8.3f" $tap $level($tap) [llength $below] $low $mean $high]
}

# Sum the clock power by level
heading "Clock power by level"
if {![file readable $::env(CLOCK_REPORT_POWER)]} {
  puts "$tag no power table at $::env(CLOCK_REPORT_POWER), power by level skipped"
  puts $report "skipped, no power table at $::env(CLOCK_REPORT_POWER)"
} else {
  puts "$tag reading power from $::env(CLOCK_REPORT_POWER)"
  set table [open $::env(CLOCK_REPORT_POWER)]
  set columns [split [gets $table] "\t"]
  set name_column [lsearch -exact $columns instance]
  set total_column [lsearch -exact $columns total_w]
  if {$name_column < 0 || $total_column < 0} {
    fail "$::env(CLOCK_REPORT_POWER) has no instance and total_w columns"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set power([lindex $fields $name_column]) [lindex $fields $total_column]
  }
  close $table

  # Group the cells by their place above the sinks
  foreach cell $cells {
    if {[kind $master_of($cell)] eq "clock gate"} {
      set group "clock gates"
    } elseif {[llength $sinks_of($cell)]} {
      set group "leaf drivers"
    } elseif {[llength [lmap child $children($cell) { if {![llength $sinks_of($child)]} continue; set child }]]} {
      set group "above leaves"
    } elseif {[llength $children($cell)]} {
      set group "upper levels"
    } else {
      set group "unloaded"
    }
    set depth $level($cell)
    if {![info exists group_cells($group)]} {
      set group_cells($group) 0
      set group_mw($group) 0.0
    }
    if {![info exists level_cells($depth)]} {
      set level_cells($depth) 0
      set level_mw($depth) 0.0
    }
    incr group_cells($group)
    incr level_cells($depth)
    set row [string map {\\ ""} $cell]
    if {![info exists power($row)]} {
      incr missing
      continue
    }
    set group_mw($group) [expr {$group_mw($group) + 1e3 * $power($row)}]
    set level_mw($depth) [expr {$level_mw($depth) + 1e3 * $power($row)}]
  }
  puts $report "from [file tail $::env(CLOCK_REPORT_POWER)], total_w of each cell"
  puts $report [format "%-16s %6s %9s" group cells power_mw]
  foreach group {"leaf drivers" "above leaves" "upper levels" "clock gates" "unloaded"} {
    if {![info exists group_cells($group)]} continue
    puts $report [format "%-16s %6d %9.2f" $group $group_cells($group) $group_mw($group)]
  }
  set total [tcl::mathop::+ {*}[lmap {group milliwatts} [array get group_mw] {set milliwatts}]]
  puts $report [format "%-16s %6d %9.2f" total [llength $cells] $total]
  if {[info exists missing]} {
    puts $report "$missing cells of the network have no row in [file tail $::env(CLOCK_REPORT_POWER)]"
  }
  if {[file readable $::env(CLOCK_REPORT_FIGURES)]} {
    set file [open $::env(CLOCK_REPORT_FIGURES)]
    set figures [read $file]
    close $file
    if {[regexp {"clock_power_mw":\s*([-0-9.eE+]+)} $figures -> signoff_mw]} {
      puts $report [format "%-16s %6s %9.2f  (clock_power_mw of every clock)" "sign-off" "" $signoff_mw]
    }
  }

  # Show the cells and power of each level
  puts $report [format "\n%5s %6s %9s" level cells power_mw]
  foreach depth [lsort -integer [array names level_cells]] {
    puts $report [format "%5d %6d %9.2f" $depth $level_cells($depth) $level_mw($depth)]
  }
}
close $report
puts "$tag wrote $::env(CLOCK_REPORT)"
