# Shared layout setup

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Options that only the installed place-and-route tool takes come from its hook file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

set layout_dir $::env(LAYOUT_DIR)
set block_name $::env(TOP)

# Read the views, of the slow corner alone or of the slow and fast corners
proc read_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach lib $::env(LIBERTY) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(LIBERTY) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBERTY_FAST) {
    read_liberty -corner fast $lib
  }
}

proc read_stage {name {corners slow}} {
  read_views $corners
  read_db [file join $::layout_dir $name.odb]
}

proc set_timing {} {
  read_sdc $::env(SDC)
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# Estimate the wires of global routes from the slow corner's extraction rules, where the tool can
proc estimate_as_extracted {} {
  if {[llength [info procs foretell_extraction]]} {
    foretell_extraction $::env(RCX_RULES)
  }
}

# Ask more hold margin at the SRAM clock pins than the constraints give
proc set_macro_hold_uncertainty {} {
  set_clock_uncertainty -hold $::macro_hold_uncertainty [get_pins -quiet *u_macro/clk*]
}

# Keep a free site beside the cells that break npc.2 when abutted
proc pad_cells {} {
  set_placement_padding -masters $::npc_padding_masters -left 1 -right 1
}

# Route in detail on the signal layers, then route again from the wires left until neither a
# router violation nor an antenna fault remains, repairing the antennas on the way
# Antenna faults that two repairs in a row leave as they are stay for the sign-off to judge, and the
# stage goes on, since more rounds only reroute the same net.
proc route_in_detail {name} {
  set report [file join $::layout_dir ${name}_drc.rpt]
  set layers [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
  detailed_route {*}$layers -output_drc $report
  set antenna_history {}
  for {set round 1} {1} {incr round} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set violations [regexp -all -line {^violation type:} $text]
    set antennas [check_antennas]
    lappend antenna_history $antennas
    puts "$name: $violations router violations and $antennas antenna faults after routing round $round"
    if {$violations == 0 && $antennas == 0} {
      return
    }
    set stuck [expr {$round >= 3 && [llength [lsort -unique [lrange $antenna_history end-2 end]]] == 1}]
    if {$violations == 0 && ($stuck || $round > $::route_rounds)} {
      check_antennas -verbose
      puts "$name: $antennas antenna faults left after $round rounds, for the sign-off to judge"
      return
    }
    if {$round > $::route_rounds} {
      error "$name: routing did not close after $round rounds"
    }
    # Repair the first faults on the detailed routes with diodes alone where the tool can, since a repeater
    # there gets no slew repair after it
    if {$antennas > 0 && $round == 1} {
      repair_antennas -iterations 5 -ratio_margin $::routed_antenna_margin {*}$::routed_antenna_options
    } elseif {$antennas > 0} {
      repair_antennas -iterations 5 -ratio_margin $::routed_antenna_margin
    }

    # Take the wires off the nets of a few violations that outlast two rounds, so that the router
    # draws them anew from their guides rather than only pushing their present wires about
    if {$round >= 2 && $violations > 0 && $violations <= 50} {
      set unwired {}
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net_name ni $unwired} {
          odb::dbWire_destroy [$net getWire]
          lappend unwired $net_name
        }
      }
      puts "$name: wires of [llength $unwired] nets taken off for routing round [expr {$round + 1}]"
    }
    detailed_route {*}$layers -output_drc $report
  }
}

# Extract the routed wires of each corner and time with them
# Slow timing takes the maximum RC rules and fast timing the minimum ones, as the sign-off does.
proc extract_corners {name} {
  foreach {corner rules} [list slow $::env(RCX_RULES) fast $::env(RCX_RULES_FAST)] {
    set spef [file join $::layout_dir ${name}_$corner.spef]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Count the inversions from each clock port to every clock pin of the netlist as it stands
set clock_inversion_script [file normalize [file join [file dirname [info script]] .. scripts clock_inversions.py]]

proc check_clock_inversions {name} {
  set netlist [file join $::layout_dir ${name}_inversions.v]
  write_verilog $netlist
  if {[catch {exec python3 $::clock_inversion_script --netlist $netlist --liberty {*}$::env(LIBERTY) 2>@1} output]} {
    puts $output
    error "$name: the clock inversion check failed"
  }
  puts [lindex [split [string trim $output] \n] end]
  file delete $netlist
}

# Time a routed stage with the parasitics extracted after it
proc read_parasitics {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::layout_dir ${name}_$corner.spef]
  }
}

proc set_routing {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc macro_masters {} {
  set masters {}
  foreach {row plan} $::macro_rows {
    foreach {key master orient} $plan {
      dict set masters $master 1
    }
  }
  return $masters
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Scan twin of a flop master, same drive where the library has it
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)([a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  set twin_base $prefix[dict get $::scan_twins $base]
  set db [ord::get_db]
  foreach candidate [list $drive 1 2 4] {
    set twin [$db findMaster ${twin_base}_$candidate]
    if {$twin ne "NULL" && [llength [get_lib_cells -quiet */[$twin getName]]]} {
      return $twin
    }
  }
  error "no scan twin for $master_name"
}

proc find_macro {key master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [string match "*${key}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $key of $master_name: [llength $found] instances found"
  }
  return [lindex $found 0]
}

proc report_stage {name} {
  set report [file join $::layout_dir $name.rpt]
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Estimate congestion by a global route that is not kept
proc report_congestion {name} {
  set_routing
  global_route -allow_congestion -congestion_report_file [file join $::layout_dir ${name}_congestion.rpt]
}

proc write_stage {name} {
  report_spares $name
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}
