# Clock tree slew and insertion delay

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set tag "clock_tree_check: $mode $corner:"

proc fail {message} {
  puts "$::tag $message: FAIL"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

# Read the netlist and this corner's views
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(TOP)
read_spef $::env(CLOCK_SPEF)
puts "$tag read $::env(CLOCK_NETLIST) with $::env(CLOCK_SPEF)"

# Note every clock-path slew limit while the SDC is read
# set_max_transition keeps no value that Tcl can query, so the command is wrapped for the length of read_sdc.
set sdc_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::sdc_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Take the limit from the SDC unless an override is given
if {[setting CLOCK_SLEW_LIMIT] ne ""} {
  set limit [setting CLOCK_SLEW_LIMIT]
  puts "$tag slew limit $limit ns from the override (the SDC gives [expr {[llength $sdc_limits] ? [join $sdc_limits ,] : "none"}])"
} elseif {[llength $sdc_limits]} {
  set limit [tcl::mathfunc::min {*}$sdc_limits]
  puts "$tag slew limit $limit ns from the SDC's -clock_path limit"
} else {
  fail "$::env(CLOCK_SDC) sets no set_max_transition -clock_path"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "slew limit '$limit' is not a positive number"
}
if {![llength [all_clocks]]} {
  fail "$::env(CLOCK_SDC) defines no clock"
}

# Take the insertion and skew targets, which hold for one clock in one mode and corner
set target_clock [setting CLOCK_TARGET_CLOCK]
set targets [dict create]
foreach {measure variable} {insertion CLOCK_INSERTION_MAX_NS skew CLOCK_SKEW_MAX_NS} {
  set value [setting $variable]
  if {$value eq ""} continue
  if {![string is double -strict $value] || $value <= 0} {
    fail "$variable '$value' is not a positive number"
  }
  dict set targets $measure $value
}
if {$target_clock eq "" && [dict size $targets]} {
  fail "an insertion or skew target is set without CLOCK_TARGET_CLOCK"
}
if {$target_clock ne "" && ![dict size $targets]} {
  fail "CLOCK_TARGET_CLOCK $target_clock has no insertion or skew target"
}
if {$target_clock ne "" && ([setting CLOCK_TARGET_MODE] eq "" || [setting CLOCK_TARGET_CORNER] eq "")} {
  fail "CLOCK_TARGET_CLOCK $target_clock has no CLOCK_TARGET_MODE or CLOCK_TARGET_CORNER"
}
set judged [expr {$target_clock ne "" && $mode eq [setting CLOCK_TARGET_MODE] && $corner eq [setting CLOCK_TARGET_CORNER]}]
if {$judged} {
  if {$target_clock ni [lmap clock [all_clocks] {get_name $clock}]} {
    fail "target clock $target_clock is not defined in $::env(CLOCK_SDC)"
  }
  puts "$tag $target_clock: targets [join [lmap {measure value} $targets {format "%s at most %s ns" $measure $value}] {, }]"
}
report_worst_slack -max
report_worst_slack -min

# Find the latest arrival at a pin of the rising edge at the clock source, in ns
proc rise_arrival {pin source} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start pin] eq $source && [$start edge] eq "^"} {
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

# List the drivers whose nets have no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

# Write one row per clock
set verdicts {}
set table [open $::env(CLOCK_TABLE) w]
puts $table [format "%-6s %-13s %-5s %6s %8s %8s %8s %7s %7s %6s %5s  %s" \
  mode corner clock sinks min_ns mean_ns max_ns skew_ns slew_ns limit over worst_slew_pin]
set total_over 0

foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [$clock sources] 0]
  if {$source eq "" || [$clock is_virtual]} continue

  # Walk the network from the port to the register and macro clock pins
  set slews [dict create]
  set sinks {}
  set queue [list $source]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pin_name [get_full_name $pin]
    if {[dict exists $slews $pin_name]} continue
    dict set slews $pin_name [get_property $pin slew_max]

    # Follow a driver to its loads
    if {[$pin is_driver]} {
      set loads {}
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set load [$connected next]
        if {[$load is_load] && ![$load is_hierarchical]} {
          lappend loads $load
        }
      }
      $connected finish

      # A dummy load of the tree leaves its output unconnected, so only a driven net needs parasitics.
      if {[llength $loads] && [dict exists $unannotated $pin_name]} {
        fail "the net of $pin_name has no parasitics in $::env(CLOCK_SPEF)"
      }
      lappend queue {*}$loads
      continue
    }

    # Stop at a register or macro clock pin or an output port
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    if {[$pin is_top_level_port]} continue

    # Pass through any other cell on the outputs that carry this clock
    set instance [$pin instance]
    if {[$instance liberty_cell] eq ""} {
      fail "[get_full_name $instance] on the $name network has no Liberty cell"
    }
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    foreach output $outputs {
      if {$name in [lmap carried [get_property $output clocks] {get_name $carried}]} {
        lappend queue $output
      }
    }

    # Leave out antenna diodes, which have no timing
    if {![llength $outputs]} {
      dict unset slews $pin_name
    }
  }
  if {![llength $sinks]} {
    fail "clock $name reaches no register or macro clock pin"
  }

  # Measure insertion delay and skew at the sinks
  # Insertion delay runs from the clock edge at the port, through the SDC's driving cell, to the late (derated)
  # arrival at each sink. Skew is the spread of those delays over every sink of the clock, macros included, and
  # is not the skew of any one timing path, which the timer takes with pessimism removed.
  set delays [lmap sink $sinks { rise_arrival $sink $source }]
  set order [lsort -real -indices $delays]
  set low [lindex $delays [lindex $order 0]]
  set high [lindex $delays [lindex $order end]]
  set early_sink [get_full_name [lindex $sinks [lindex $order 0]]]
  set late_sink [get_full_name [lindex $sinks [lindex $order end]]]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

  # Compare every pin's slew with the limit
  set sink_names [dict create]
  foreach sink $sinks {
    dict set sink_names [get_full_name $sink] 1
  }
  set ranked [lsort -stride 2 -index 1 -real -decreasing $slews]
  set over 0
  set sinks_over 0
  foreach {pin_name slew} $ranked {
    if {![string is double -strict $slew]} {
      fail "no slew at $pin_name"
    }
    if {$slew > $limit} {
      incr over
      incr sinks_over [dict exists $sink_names $pin_name]
    }
  }
  lassign $ranked worst_pin worst_slew
  incr total_over $over

  puts [format "%s %s: %d pins, %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $tag $name [dict size $slews] [llength $sinks] $low $high $mean [expr {$high - $low}]]
  puts [format "%s %s: worst slew %.3f ns at %s, %d pins over %s ns, %d of them sinks" \
    $tag $name $worst_slew $worst_pin $over $limit $sinks_over]
  foreach {pin_name slew} [lrange $ranked 0 19] {
    if {$slew > $limit} {
      puts [format "%s %s: over the limit: %.3f ns at %s" $tag $name $slew $pin_name]
    }
  }
  puts $table [format "%-6s %-13s %-5s %6d %8.3f %8.3f %8.3f %7.3f %7.3f %6.3f %5d  %s" \
    $mode $corner $name [llength $sinks] $low $mean $high [expr {$high - $low}] $worst_slew $limit $over $worst_pin]

  # Judge the insertion and skew targets
  if {!$judged || $name ne $target_clock} continue
  dict for {measure value} $targets {
    if {$measure eq "insertion"} {
      set figure $high
      set where "at $late_sink"
    } else {
      set figure [expr {$high - $low}]
      set where "from $early_sink to $late_sink"
    }
    set verdict [expr {[format %.3f $figure] > $value ? "FAIL" : "PASS"}]
    puts [format "%s %s: %s %.3f ns %s, target at most %s ns: %s" $tag $name $measure $figure $where $value $verdict]
    lappend verdicts "$name $measure at most $value ns $verdict"
  }
}
close $table

if {$judged && ![llength $verdicts]} {
  fail "target clock $target_clock has no source to measure from"
}

# Give the slew verdict, then sum up the session where targets are judged
# A session of the target check leaves the slew to the slew check, so that each has a verdict of its own.
if {[setting CLOCK_SLEW_JUDGED] eq "0"} {
  puts "$tag $total_over clock-network pins over $limit ns, judged by the slew check"
} elseif {$total_over} {
  puts "$tag $total_over clock-network pins over $limit ns: FAIL"
  set verdicts [linsert $verdicts 0 "slew within $limit ns FAIL"]
} else {
  puts "$tag every clock-network pin within $limit ns: PASS"
  set verdicts [linsert $verdicts 0 "slew within $limit ns PASS"]
}
set failed [lsearch -all -glob $verdicts "* FAIL"]
if {$judged} {
  puts "$tag [join $verdicts {, }]: [expr {[llength $failed] ? "FAIL" : "PASS"}]"
}
if {[llength $failed]} {
  exit 1
}
