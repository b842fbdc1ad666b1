# Metal-only ECO: route the changed nets alone

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join $::env(FLOW_DIR) antenna.tcl]
set name $::env(ECO_NAME)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Count no antenna diode as gate area, as release 2.1's routing did
drop_diode_gate_area

# Read the changed design from its DEF, since the router stops on the database of the full flow
read_def [file join $layout_dir ${name}_1_change.def]
set block [ord::get_db_block]
set touched {}
set stream [open [file join $layout_dir ${name}_nets.txt]]
foreach net_name [split [string trim [read $stream]] \n] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$name: no net $net_name in the changed design"
  }
  if {[$net getWire] ne "NULL"} {
    error "$name: $net_name still has wires"
  }
  lappend touched $net_name
}
close $stream
set cell_count [llength [$block getInsts]]

# Bound the long nets from small drivers and route them first, since a detour breaks the slew limit
set first_nets {}
set stream [open [file join $layout_dir ${name}_first.txt]]
foreach net_name [split [string trim [read $stream]] \n] {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set share [expr {[llength $xs] > $eco_bound_pins ? $eco_bound_many : $eco_bound_few}]
  set bound [expr {$span * $share + $eco_bound_extra_um}]
  set_net_routing -max_length $bound [get_nets $net_name]
  lappend first_nets $net_name
  puts [format "%s: %s goes first, %d pins over %.1f um, at most %.1f um" $name $net_name [llength $xs] $span $bound]
}
close $stream

# Route every net globally, so that the changed nets' guides see the load of the others' wires
set_routing
global_route -allow_congestion

# Hold every other net's wires as special wiring, which the router neither moves nor reroutes
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$name: $held nets held as special wiring, $boxes shapes"

# Route the changed nets on met1 to met4, with antennas cured by layer hops alone
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -first_nets $first_nets -bridge_antennas -no_timing -output_drc [file join $layout_dir ${name}_2_route_drc.rpt]

# Stop on any cell that the router added, and on any wire of the changed nets on li1
if {[llength [$block getInsts]] != $cell_count} {
  error "$name: the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
set low_shapes 0
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "li1"} {
      puts "$name: $net_name has a wire on li1: FAIL"
      incr low_shapes
    }
  }
}
if {$low_shapes} {
  error "$name: $low_shapes wires on li1"
}

# Drop the held wiring again, so that the DEF carries the changed nets' wires alone
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def [file join $layout_dir ${name}_2_route.def]
