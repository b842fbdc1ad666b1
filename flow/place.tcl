# Placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan
set_timing
set_dont_use $dont_use
set block [ord::get_db_block]

# Aim the placer a little above the density of the free rows
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [micron [$box dx]] * [micron [$box dy]]}]
}
set density [expr {$cell_area / $row_area + $place_density_margin}]
puts [format "place: cells fill %.1f %% of the rows, density target %.2f" \
  [expr {100 * $cell_area / $row_area}] $density]

# Place globally with timing weights
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites
pad_cells

# Hold the registers where the guide places them while the logic is placed round them
set guided {}
if {$place_guide ne ""} {
  set missing 0
  set file [open $place_guide]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line] name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [$inst isFixed]} {
      incr missing
      continue
    }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend guided $inst
  }
  close $file
  puts "place: [llength $guided] registers held where [file tail $place_guide] places them, $missing of its lines not used"
}
global_placement -timing_driven -density $density -random_seed $place_seed
foreach inst $guided {
  $inst setPlacementStatus PLACED
}

# Drop the channel density limits, which steer the global placer only
# The legalizer would report every tap under such a blockage as a fault.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Create the spare groups at their planned points, before the scan stitch takes their registers
create_spares $block

# Move each SRAM read capture register to its data pin, just outside the halo
# A macro output drives only its own wire, and the global placer pulled some of these registers up to
# 200 um away, where the pin's slew and the half-period read path both failed.
proc only_sink {net driver} {
  set sinks {}
  foreach term [$net getITerms] {
    if {$term ne $driver} {
      lappend sinks $term
    }
  }
  return [expr {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $sinks 0] : "NULL"}]
}

set captures 0
set capture_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }

    # Follow single buffers and inverters to a register's data pin
    set chain {}
    set driver $iterm
    set sink [only_sink $net $driver]
    while {$sink ne "NULL" && [[$sink getMTerm] getName] eq "A" && [llength $chain] < 3} {
      set cell [$sink getInst]
      lappend chain $cell
      set driver [$cell findITerm X]
      if {$driver eq "NULL"} {
        set driver [$cell findITerm Y]
      }
      set sink [expr {$driver eq "NULL" || [$driver getNet] eq "NULL" ? "NULL" : [only_sink [$driver getNet] $driver]}]
    }
    if {$sink eq "NULL" || [[$sink getMTerm] getName] ne "D"} {
      continue
    }
    lappend chain [$sink getInst]

    # Find the macro edge of the pin and stand the chain just outside it, with its buffers marked for
    # removal, since a register at the pin needs none
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [dbu [expr {$halo_um + 1.0}]]
    set distance [dict create \
      W [expr {$x - [$macro_box xMin]}] E [expr {[$macro_box xMax] - $x}] \
      S [expr {$y - [$macro_box yMin]}] N [expr {[$macro_box yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    foreach cell $chain {
      set master [$cell getMaster]
      switch $edge {
        W {$cell setLocation [expr {[$macro_box xMin] - $gap - [$master getWidth]}] $y}
        E {$cell setLocation [expr {[$macro_box xMax] + $gap}] $y}
        S {$cell setLocation $x [expr {[$macro_box yMin] - $gap - [$master getHeight]}]}
        N {$cell setLocation $x [expr {[$macro_box yMax] + $gap}]}
      }
      if {[string match *__buf_* [$master getName]]} {
        lappend capture_buffers [$cell getName]
      }
    }
    incr captures
  }
}
puts "place: $captures read capture registers moved to their SRAM pins, [llength $capture_buffers] buffers before them removed"
if {[llength $capture_buffers]} {
  remove_buffers {*}$capture_buffers
}

# Follow a clock pin back through buffers and gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops west to east in rows, turning at each end
proc serpentine {flops passes} {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set first [expr {$pass * $count / $passes}]
    set last [expr {($pass + 1) * $count / $passes - 1}]
    set row [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$pass % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Collect the scan flops by clock and place
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [clock_root $clock_pin]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend flops $root [list $inst {*}[centre $inst]]
}
set clk_flops [dict get $flops clk]
set pclk_flops [expr {[dict exists $flops pclk] ? [dict get $flops pclk] : {}}]
set flop_total [expr {[llength $clk_flops] + [llength $pclk_flops]}]
if {[dict size $flops] > 2 || [llength $clk_flops] + [llength $pclk_flops] != $flop_total} {
  error "scan flops on clocks other than clk and pclk: [dict keys $flops]"
}
puts "scan stitch: $flop_total flops, [llength $pclk_flops] of them on pclk"

# Tell whether a flop is the first stage of a synchronizer: by name, by a data input from another
# clock, or as a reset synchronizer's flop with its data input tied
proc sync_first_stage {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [[$driver getMaster] getName] eq $::tie_master
        && [$inst findITerm RESET_B] ne "NULL"} {
      return 1
    }
    if {[$term isOutputSignal] && [$driver findITerm SCD] ne "NULL"} {
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [clock_root $clock_pin] ne [clock_root [$inst findITerm CLK]]} {
        return 1
      }
    }
  }
  return 0
}

# Cut the clk flops into stripes from south to north, one a chain
set clk_flops [lsort -integer -index 2 $clk_flops]
set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [expr {$flop_total / $scan_chains + ($k < $flop_total % $scan_chains)}]
  if {$k == 0} {
    incr length -[llength $pclk_flops]
  }
  set stripe [lrange $clk_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set order [lmap flop [serpentine $stripe $scan_passes] {lindex $flop 0}]
  if {$k == 0 && [llength $pclk_flops]} {
    set order [list {*}[lmap flop [serpentine $pclk_flops 1] {lindex $flop 0}] lockup {*}$order]
  }

  # Move a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [lindex $order $last-1] ne "lockup" && [sync_first_stage [lindex $order $last]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  lappend chains $order
}

# Wire each chain from its scan input to its scan output
set lockup_master [[ord::get_db] findMaster $lockup_master]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
for {set k 0} {$k < $scan_chains} {incr k} {
  set previous [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
  set previous_inst ""
  set length 0
  foreach inst [lindex $chains $k] {
    if {$inst eq "lockup"} {
      set inst [odb::dbInst_create $block $lockup_master scan_lockup_$k]
      [$inst findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$inst findITerm D] connect $previous
      $inst setLocation {*}[centre $previous_inst]
      $inst setPlacementStatus PLACED
      set output [$inst findITerm Q]
    } else {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      incr length
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${k}_$length]
      $output connect $previous
    }
    set previous_inst $inst
  }

  # Replace the tie that drives the scan output until now
  set port_net [[$block findBTerm "$scan_out_port\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    while {$driver ne ""} {
      set input_net "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set input_net [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
      set driver ""
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
        set driver [[lindex [$input_net getITerms] 0] getInst]
        odb::dbNet_destroy $input_net
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[centre $previous_inst]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $k has $length flops, ends on [$previous_inst getName]"
}
global_connect

# Buffer the scan enable at its port, so that repair builds its tree
# Repair leaves the nets of ports alone, and buffer_ports skips a port under case analysis.
insert_buffer -net $scan_enable_port -buffer_cell $scan_port_buffer \
  -buffer_name scan_enable_buffer -net_name scan_enable_tree

# Put a buffer on every port, so that no port meets logic directly and the long wire to a port
# register has a driver whose diffusion protects it from antenna charge
buffer_ports

# Legalize, repair and legalize again
detailed_placement
estimate_parasitics -placement
hold_spare_registers 1
repair_design {*}$repair_design_options
hold_spare_registers 0
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 2_place
write_stage 2_place
report_congestion 2_place
