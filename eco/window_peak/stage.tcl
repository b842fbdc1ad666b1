# Window peak interrupt ECO

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) antenna.tcl]
set name $::env(ECO_NAME)
set block_db [file join $layout_dir ${name}_0_start.odb]

# Read the copy of the frozen database and time it on its own extraction
read_views both
read_db $block_db
drop_diode_gate_area
set ::clock_tree_built 1
set_timing
estimate_as_extracted
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use
set_routing
pad_cells
set block [ord::get_db_block]
set_macro_hold_uncertainty
set_max_transition $eco_max_transition [current_design]
read_parasitics ${name}_0_start

# Save each step's database, with its netlist for the cell-list check
proc save_step {step} {
  write_db [file join $::layout_dir ${::name}_$step.odb]
  write_verilog [file join $::layout_dir ${::name}_$step.v]
  puts "$::name: saved step $step"
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$::name: no instance $name in the frozen database"
  }
  return $inst
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$::name: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$::name: net [$net getName] has no cell driver"
}

proc master_of {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the input pin of a gate that is on a given net, and the pin that pairs with it in its AND term
proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "$::name: [$inst getName] has no input on [$net getName]"
}

proc partner {pin} {
  return [dict get {A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1} $pin]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "$::name: [$inst getName] is a [master_of $inst], not the $pattern the trace expects"
  }
}

# Trace the frozen nets that the patch joins, from the bit 2 logic
set status_2 [inst_of {u_register_file.irq_status[2]$_DFF_PP0_}]
set status_1 [inst_of {u_register_file.irq_status[1]$_DFF_PP0_}]
set enable_2 [inst_of {u_register_file.irq_enable[2]$_DFFE_PP0P_}]
set status_2_q [net_of $status_2 Q]
set enable_2_q [net_of $enable_2 Q]

# The status next state is (status & clear_n) | event, the clear a NAND of the IRQ_STATUS write select and the data bit
set status_next [driver_of [net_of $status_2 D]]
expect_master $status_next a21o_*
set clear_gate [driver_of [net_of $status_next [partner [pin_on $status_next $status_2_q]]]]
expect_master $clear_gate nand2_*
set status_next_1 [driver_of [net_of $status_1 D]]
set clear_gate_1 [driver_of [net_of $status_next_1 [partner [pin_on $status_next_1 [net_of $status_1 Q]]]]]
set status_write_select ""
foreach pin {A B} {
  set net [net_of $clear_gate $pin]
  if {[lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $clear_gate_1] >= 0} {
    set status_write_select $net
  }
}
if {$status_write_select eq ""} {
  error "$::name: no IRQ_STATUS write select shared by the bit 1 and bit 2 clears"
}

# The enable next state is hold_n & enable | load & data
set enable_next [driver_of [net_of $enable_2 D]]
expect_master $enable_next a22o_*
set enable_pin [pin_on $enable_next $enable_2_q]
set enable_hold_n [net_of $enable_next [partner $enable_pin]]
set load_pin [expr {[string index $enable_pin 0] eq "A" ? "B1" : "A1"}]
set enable_load [net_of $enable_next $load_pin]
set write_data_2 [net_of $enable_next [partner $load_pin]]
set enable_next_1 [driver_of [net_of [inst_of {u_register_file.irq_enable[1]$_DFFE_PP0P_}] D]]
if {[lsearch -exact [lmap iterm [$enable_load getITerms] {$iterm getInst}] $enable_next_1] < 0} {
  error "$::name: the IRQ_ENABLE load [$enable_load getName] of bit 2 does not load bit 1"
}

# The read term of bit 2 pairs each register with its word select
set read_term_2 ""
foreach iterm [$status_2_q getITerms] {
  set inst [$iterm getInst]
  if {[string match a22o* [master_of $inst]] && [lsearch -exact [lmap i [$enable_2_q getITerms] {$i getInst}] $inst] >= 0} {
    set read_term_2 $inst
  }
}
if {$read_term_2 eq ""} {
  error "$::name: no read term of bit 2 joins irq_status[2] and irq_enable[2]"
}
set status_read_select [net_of $read_term_2 [partner [pin_on $read_term_2 $status_2_q]]]
set enable_read_select [net_of $read_term_2 [partner [pin_on $read_term_2 $enable_2_q]]]

# The interrupt ORs an AND of bit 2 into the terms of bits 0 and 1
set interrupt [inst_of {u_register_file.interrupt$_DFF_PP0_}]
set interrupt_or [driver_of [net_of $interrupt D]]
set interrupt_term_2 ""
foreach iterm [$status_2_q getITerms] {
  set inst [$iterm getInst]
  if {[string match and2_* [master_of $inst]] && [lsearch -exact [lmap i [$enable_2_q getITerms] {$i getInst}] $inst] >= 0} {
    set interrupt_term_2 $inst
  }
}
if {$interrupt_term_2 eq ""} {
  error "$::name: no interrupt term of bit 2"
}
set interrupt_term_2_net [net_of $interrupt_term_2 X]
set interrupt_or_pin [pin_on $interrupt_or $interrupt_term_2_net]

# Write data bit 3 reaches the register file through buffers and inverters from the bridge's register;
# take the true copy nearest the IRQ bits
proc copies_of {net inverted found} {
  dict set found [$net getName] [list $net $inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    set output [expr {[regexp {^(clk)?inv_} $master] ? "Y" : "X"}]
    if {[regexp {^(clk)?(buf|inv|bufbuf)_[0-9]+$} $master] && [$inst findITerm $output] ne "NULL"} {
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        set found [copies_of $next [expr {$inverted ^ [string match *inv* $master]}] $found]
      }
    }
  }
  return $found
}

proc nearest_true_copy {source place} {
  set best ""
  set best_distance 1e9
  dict for {net_name entry} [copies_of $source 0 {}] {
    lassign $entry net inverted
    if {$inverted} continue
    set here [centre [driver_of $net]]
    if {[distance $here $place] < $best_distance} {
      set best $net
      set best_distance [distance $here $place]
    }
  }
  return $best
}

set bridge_data_3 [net_of [inst_of {u_apb_bridge.write_data[3]$_DFFE_PP_}] Q]
set write_data_3 [nearest_true_copy $bridge_data_3 [centre $status_2]]

# Read data bit 3 takes the OR of its word terms into its next state; find that OR as the first gate that
# both the CODE_ENABLE and the PRODUCT_SHIFT terms of bit 3 reach
proc reach {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set found [[$output getNet] getName] $depth
        if {$depth > 1} {
          set found [dict merge $found [reach [$output getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

set code_enable_3 [net_of [inst_of {u_register_file.code_enable[3]$_DFFE_PP0P_}] Q]
set product_shift_3 [net_of [inst_of {u_register_file.product_shift[3]$_DFFE_PP1P_}] Q]
set common {}
set from_shift [reach $product_shift_3 2]
dict for {net_name depth} [reach $code_enable_3 2] {
  if {$depth == 1 && [dict exists $from_shift $net_name] && [dict get $from_shift $net_name] == 1} {
    lappend common $net_name
  }
}
if {[llength $common] != 1} {
  error "$::name: [llength $common] gates join the bit 3 terms of CODE_ENABLE and PRODUCT_SHIFT: $common"
}
set read_terms_3 [$block findNet [lindex $common 0]]
set read_or_3 [driver_of $read_terms_3]
expect_master $read_or_3 nand*
foreach pin {A B C} {
  if {[$read_or_3 findITerm $pin] ne "NULL"} {
    expect_master [driver_of [net_of $read_or_3 $pin]] *oi_*
  }
}
set read_terms_3_loads [lmap iterm [$read_terms_3 getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Result egress: the output register, bit 63 of its data and the ready input as buffered at the pin
set valid_register [inst_of {u_result_egress.res_tvalid$_DFFE_PP0P_}]
set kind_register [inst_of {u_result_egress.res_tdata[63]$_DFFE_PP_}]
set valid_net [net_of $valid_register Q]
set kind_net [net_of $kind_register Q]
set ready_port [$block findBTerm res_tready]
set ready_net ""
foreach iterm [[$ready_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(clk)?buf_[0-9]+$} [master_of $inst]]} {
    set ready_net [[$inst findITerm X] getNet]
  }
}
if {$ready_net eq ""} {
  error "$::name: res_tready has no input buffer"
}

puts [format "%s: traced IRQ_STATUS write select %s, IRQ_ENABLE hold %s and load %s, write data bit 2 %s and bit 3 %s" \
  $name [$status_write_select getName] [$enable_hold_n getName] [$enable_load getName] [$write_data_2 getName] [$write_data_3 getName]]
puts [format "%s: traced read selects %s (IRQ_STATUS) and %s (IRQ_ENABLE), bit 3 word terms %s from %s, interrupt term %s into %s/%s" \
  $name [$status_read_select getName] [$enable_read_select getName] [$read_terms_3 getName] [$read_or_3 getName] \
  [$interrupt_term_2_net getName] [$interrupt_or getName] $interrupt_or_pin]
puts [format "%s: traced res_tvalid %s, res_tdata\[63\] %s, res_tready %s" $name [$valid_net getName] [$kind_net getName] [$ready_net getName]]

# Plan each new cell at the centre of the frozen pins it joins
set peak_place [centre $valid_register]
set status_place [centre $status_2]
set enable_place [centre $enable_2]
set read_place [centre $read_or_3]
set interrupt_place [centre $interrupt_term_2]

# Repeaters on peak_sent
# The net runs from the egress at the east edge to the register file, about 1.4 mm along the write band.
# One repeater stands beside the drive-1 flop, so that the flop drives no long wire, and the rest divide
# the run evenly, at most 400 um apart.
set repeater_master sky130_fd_sc_hd__buf_4
set repeater_span_um 400
set run [distance $peak_place $status_place]
set spans [expr {int(ceil($run / $repeater_span_um))}]
set repeater_places [list [list [expr {[lindex $peak_place 0] - 8}] [lindex $peak_place 1]]]
for {set i 1} {$i < $spans} {incr i} {
  set fraction [expr {double($i) / $spans}]
  lappend repeater_places [list \
    [expr {[lindex $peak_place 0] + $fraction * ([lindex $status_place 0] - [lindex $peak_place 0])}] \
    [expr {[lindex $peak_place 1] + $fraction * ([lindex $status_place 1] - [lindex $peak_place 1])}]]
}
puts [format "%s: peak_sent runs %.0f um, %d repeaters" $name $run [llength $repeater_places]]

# Note the frozen cells and nets before the patch
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# Nets whose pins changed since the frozen database, and the nets of every new cell
proc touched_nets {} {
  set touched {}
  dict for {net_name pins} [net_pins] {
    if {![dict exists $::frozen_pins $net_name] || [dict get $::frozen_pins $net_name] ne $pins} {
      dict set touched $net_name 1
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $touched]
}

set frozen_cells [cell_states]
set frozen_pins [net_pins]

# Free runs of each row: fill cells side by side, less one site at each end, since a cell abutting
# some masters breaks the nitride poly cut spacing
set site_um [micron [[lindex [$block getRows] 0] getSpacing]]
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}

proc find_runs {} {
  set ::fill_at {}
  foreach inst [$::block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend ::fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site [dbu $::site_um]
  set ::runs {}
  dict for {y fills} $::fill_at {
    set start ""
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 inst
      if {$start ne "" && $x0 == $end} {
        set end $x1
        continue
      }
      if {$start ne ""} {
        lappend ::runs [list $y [expr {$start + $site}] [expr {$end - $site}]]
      }
      set start $x0
      set end $x1
    }
    lappend ::runs [list $y [expr {$start + $site}] [expr {$end - $site}]]
  }
}

proc take_out_claimed_fill {} {
  foreach inst $::fill_claimed {
    dict set ::fill_gone $inst 1
    odb::dbInst_destroy $inst
  }
  set count [llength $::fill_claimed]
  set ::fill_claimed {}
  incr ::fill_removed $count
  return $count
}

set fill_removed 0
set fill_gone {}
find_runs
puts "$name: [llength $runs] free runs in [dict size $fill_at] rows"

# Claim the free run nearest a planned place that holds a master, and take out the fill under it
proc claim {master place} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set target_x [expr {[dbu [lindex $place 0]] - $width / 2}]
  set target_y [dbu [lindex $place 1]]
  set best ""
  set best_cost 1e18
  set index 0
  foreach run $::runs {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($target_x, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / [dbu $::site_um]) * [dbu $::site_um]}]
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$cost < $best_cost} {
        set best [list $index $y $x]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "$::name: no free run holds $master"
  }
  lassign $best index y x
  lassign [lindex $::runs $index] y x0 x1
  set ::runs [lreplace $::runs $index $index [list $y $x0 $x] [list $y [expr {$x + $width}] $x1]]
  foreach fill [dict get $::fill_at $y] {
    lassign $fill fill_x0 fill_x1 inst
    if {$fill_x1 > $x && $fill_x0 < $x + $width && [lsearch -exact $::fill_claimed $inst] < 0
        && ![dict exists $::fill_gone $inst]} {
      lappend ::fill_claimed $inst
    }
  }
  return [list $x $y [dict get $::rows $y]]
}

# Plan a place for every cell of the patch, flops first
set fill_claimed {}
set patch_plan [list \
  peak_flop sdfrtp_1 $peak_place status_flop sdfrtp_1 $status_place enable_flop sdfrtp_1 $enable_place \
  peak_gate and3_1 $peak_place clear_nand nand2_1 $status_place status_gate a21o_1 $status_place \
  enable_gate a22o_1 $enable_place read_term a22o_1 $read_place read_or or2_1 $read_place \
  interrupt_gate a21o_1 $interrupt_place]
set index 0
foreach place $repeater_places {
  lappend patch_plan peak_repeater_[incr index] [string map {sky130_fd_sc_hd__ ""} $repeater_master] $place
}
set slots {}
set patch_plan_masters {}
foreach {key master place} $patch_plan {
  dict set patch_plan_masters $key $master
  dict set slots $key [claim sky130_fd_sc_hd__$master $place]
}

# Take the fill out under the patch
puts "$name: [take_out_claimed_fill] fill cells taken out under the patch"
save_step 1_unfill

global_route -start_incremental

# Build the patch as a difference on the frozen netlist
proc new_cell {key cell_name} {
  set master [lindex [dict get $::patch_plan_masters $key] 0]
  if {[$::block findNet $cell_name] ne "NULL"} {
    error "$::name: cell $cell_name would take a net's name"
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $cell_name]
  if {$inst eq "NULL"} {
    error "$::name: could not create $cell_name"
  }
  lassign [dict get $::slots $key] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  return $inst
}

# A netlist cannot give a cell and a net one name
proc new_net {net_name} {
  if {[$::block findInst $net_name] ne "NULL"} {
    error "$::name: net $net_name would take a cell's name"
  }
  set net [odb::dbNet_create $::block $net_name]
  if {$net eq "NULL"} {
    error "$::name: could not create net $net_name"
  }
  return $net
}

proc join_pins {net args} {
  foreach {inst pin} $args {
    [$inst findITerm $pin] connect $net
  }
}

set patch_cells {}

# Registered peak transfer beside the output register
set peak_flop [new_cell peak_flop {u_result_egress.peak_sent$_DFF_PP0_}]
set peak_gate [new_cell peak_gate ${name}_peak_transfer]
set peak_d [new_net ${name}_peak_transfer_net]
join_pins $valid_net $peak_gate A
join_pins $ready_net $peak_gate B
join_pins $kind_net $peak_gate C
join_pins $peak_d $peak_gate X $peak_flop D
join_pins [net_of $valid_register RESET_B] $peak_flop RESET_B
set peak_sent [new_net u_result_egress.peak_sent]
join_pins $peak_sent $peak_flop Q

# Repeaters on to the register file
set peak_far $peak_sent
set index 0
foreach place $repeater_places {
  incr index
  set repeater [new_cell peak_repeater_$index ${name}_peak_repeater_$index]
  join_pins $peak_far $repeater A
  set peak_far [new_net ${name}_peak_sent_$index]
  join_pins $peak_far $repeater X
}

# IRQ_STATUS bit 3, set by the event over a clear in the same cycle
# New names take the database's escaped brackets, as the frozen registers have them, so that a netlist or
# parasitics file reads each as one name and not as a bus bit.
set status_flop [new_cell status_flop {u_register_file.irq_status\[3\]$_DFF_PP0_}]
set status_q [new_net {u_register_file.irq_status\[3\]}]
join_pins $status_q $status_flop Q
join_pins [net_of $status_2 RESET_B] $status_flop RESET_B
set clear_nand [new_cell clear_nand ${name}_status_clear]
set clear_n [new_net ${name}_status_clear_n]
join_pins $status_write_select $clear_nand A
join_pins $write_data_3 $clear_nand B
join_pins $clear_n $clear_nand Y
set status_gate [new_cell status_gate ${name}_status_next]
set status_d [new_net ${name}_status_next_net]
join_pins $status_q $status_gate A1
join_pins $clear_n $status_gate A2
join_pins $peak_far $status_gate B1
join_pins $status_d $status_gate X $status_flop D

# IRQ_ENABLE bit 3, loaded by the IRQ_ENABLE write
set enable_flop [new_cell enable_flop {u_register_file.irq_enable\[3\]$_DFFE_PP0P_}]
set enable_q [new_net {u_register_file.irq_enable\[3\]}]
join_pins $enable_q $enable_flop Q
join_pins [net_of $enable_2 RESET_B] $enable_flop RESET_B
set enable_gate [new_cell enable_gate ${name}_enable_next]
set enable_d [new_net ${name}_enable_next_net]
join_pins $enable_hold_n $enable_gate A1
join_pins $enable_q $enable_gate A2
join_pins $enable_load $enable_gate B1
join_pins $write_data_3 $enable_gate B2
join_pins $enable_d $enable_gate X $enable_flop D

# Read data bit 3: both registers on their word selects, ORed into the word terms of bit 3
set read_term [new_cell read_term ${name}_read_term]
set read_term_net [new_net ${name}_read_term_net]
join_pins $status_read_select $read_term A1
join_pins $status_q $read_term A2
join_pins $enable_read_select $read_term B1
join_pins $enable_q $read_term B2
join_pins $read_term_net $read_term X
set read_or [new_cell read_or ${name}_read_or]
set read_or_net [new_net ${name}_read_terms]
join_pins $read_terms_3 $read_or A
join_pins $read_term_net $read_or B
join_pins $read_or_net $read_or X
foreach iterm $read_terms_3_loads {
  $iterm disconnect
  $iterm connect $read_or_net
}

# Interrupt: bit 3 joins the AND of bit 2
set interrupt_gate [new_cell interrupt_gate ${name}_interrupt_term]
set interrupt_net [new_net ${name}_interrupt_terms]
join_pins $status_q $interrupt_gate A1
join_pins $enable_q $interrupt_gate A2
join_pins $interrupt_term_2_net $interrupt_gate B1
join_pins $interrupt_net $interrupt_gate X
set iterm [$interrupt_or findITerm $interrupt_or_pin]
$iterm disconnect
$iterm connect $interrupt_net

set new_flops [list $peak_flop $status_flop $enable_flop]
puts "$name: patch of [llength $patch_cells] cells, [llength $new_flops] of them flops"

# Clock each new flop from a free-running leaf, chosen by arrival as well as distance
# The added pin and wire delay every sink of the leaf, by about 2 ps/fF on a clkbuf_8 and 3.5 ps/fF on
# a clkbuf_4 at the slow corner, so the leaf's latest arrival plus that shift must stay at or below the
# frozen design's latest sink, and its slew under the ECO's clock aim.
set leaf_reach_um 150
set clock_wire_ff_per_um 0.25
set leaf_shift_ps_per_ff {clkbuf_8 2.0 clkbuf_4 3.5}

# A clkbuf_8's output transition grows with load about as fast as its delay, 2.3 to 2.4 ps/fF at the slow
# corner between 8 and 32 fF in the Liberty
set slew_per_shift 1.1

proc rise_arrival {pin_name} {
  set found {}
  set source [get_pins -quiet $::clock_structure_port]
  foreach transition {rise fall} {
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start edge] eq "^" && [get_full_name [$start pin]] eq $::clock_structure_port} {
        lappend found [expr {([$path arrival] - [$start arrival]) * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

# A leaf is free-running where no clock gate lies between it and the clock port
proc free_running {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $::clock_structure_port}]
    }
    set inst [driver_of $net]
    if {[string match *dlclkp* [master_of $inst]]} {
      return 0
    }
    set net [net_of $inst A]
  }
  return 0
}

# Find the latest clk sink of the frozen design, and the leaves that drive register clock pins
set latest_sink 0.0
set latest_pin ""
set leaves {}
set not_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    if {$arrival > $latest_sink} {
      set latest_sink $arrival
      set latest_pin $pin
    }
    dict set before_arrival $pin $arrival
    if {[$inst findITerm SCD] ne "NULL"} {
      dict lappend leaves [[$iterm getNet] getName] $arrival
    } else {
      dict set not_leaves [[$iterm getNet] getName] 1
    }
  }
}
puts [format "%s: latest clk sink of the frozen design %.3f ns at %s" $name $latest_sink $latest_pin]

proc choose_leaf {flop place} {
  set candidates {}
  dict for {net_name arrivals} $::leaves {
    if {[dict exists $::not_leaves $net_name]} continue
    set net [$::block findNet $net_name]
    set driver [driver_of $net]
    set master [master_of $driver]
    set reach [distance [centre $driver] $place]
    if {$reach > $::leaf_reach_um || ![dict exists $::leaf_shift_ps_per_ff $master] || ![free_running $net]} continue
    set slew [get_property [get_pins [$driver getName]/X] slew_max]
    set pin_ff [expr {1000 * [get_property [lindex [get_lib_pins */[[$flop getMaster] getName]/CLK] 0] capacitance]}]
    set added_ff [expr {$pin_ff + $reach * $::clock_wire_ff_per_um}]
    set shift_ns [expr {$added_ff * [dict get $::leaf_shift_ps_per_ff $master] / 1000.0}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set slew_after [expr {$slew + $::slew_per_shift * $shift_ns}]
    set fits [expr {$latest + $shift_ns <= $::latest_sink && $slew_after <= $::eco_clock_slew_ns}]
    lappend candidates [list $net_name $master $reach $latest [expr {$shift_ns * 1000}] $slew $slew_after $fits]
  }
  set candidates [lsort -real -index 2 $candidates]
  foreach candidate $candidates {
    puts [format "%s: %s leaf %s (%s) %.0f um away, latest %.3f ns, shift %.1f ps, slew %.3f to %.3f ns%s" \
      $::name [$flop getName] {*}[lrange $candidate 0 1] {*}[lrange $candidate 2 6] \
      [expr {[lindex $candidate 7] ? "" : ", rejected"}]]
  }
  foreach candidate $candidates {
    if {[lindex $candidate 7]} {
      return $candidate
    }
  }
  error "$::name: no free-running leaf within $::leaf_reach_um um fits [$flop getName]"
}

set leaf_choices {}
foreach flop $new_flops {
  set choice [choose_leaf $flop [centre $flop]]
  [$flop findITerm CLK] connect [$block findNet [lindex $choice 0]]
  dict set leaf_choices [$flop getName] $choice
  puts [format "%s: %s clocked from %s, computed shift %.1f ps" $name [$flop getName] [lindex $choice 0] [lindex $choice 4]]
}

# Trace each scan chain back from its scan output
proc scan_input_net {inst} {
  foreach pin {SCD D} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [net_of $inst $pin]
    }
  }
}

proc trace_chain {index} {
  set port [$::block findBTerm "$::scan_out_port\[$index\]"]
  set net [$port getNet]
  set elements {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$::scan_in_port\[$index\]"} {
        return [lreverse $elements]
      }
    }
    set inst [driver_of $net]
    set master [master_of $inst]
    if {[regexp {^(clk)?(buf|inv|bufbuf)_[0-9]+$} $master]} {
      set net [net_of $inst A]
    } elseif {[$inst findITerm SCD] ne "NULL" || [string match dlx* $master]} {
      lappend elements $inst
      set net [scan_input_net $inst]
    } else {
      error "$::name: chain $index reaches [$inst getName] ($master)"
    }
  }
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  dict set chains $index [trace_chain $index]
  set flops [llength [lmap inst [dict get $chains $index] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]]
  dict set chain_flops $index $flops
  puts "$name: chain $index holds $flops flops"
}

# Stitch each new flop into a shortest chain, after a nearby chain flop whose successor is a flop too;
# of the ways to give each new flop a chain of its own, take the one with the shortest longest hop
proc chain_slot {flop index} {
  set best ""
  set best_distance 1e9
  set elements [dict get $::chains $index]
  for {set i 0} {$i < [llength $elements] - 1} {incr i} {
    set before [lindex $elements $i]
    set after [lindex $elements [expr {$i + 1}]]
    if {[$before findITerm SCD] eq "NULL" || [$after findITerm SCD] eq "NULL"} continue
    if {![free_running [net_of $before CLK]] || ![free_running [net_of $after CLK]]} continue
    set here [distance [centre $before] [centre $flop]]
    if {$here < $best_distance} {
      set best [list $index $before $after $here]
      set best_distance $here
    }
  }
  return $best
}

proc assignments {flops chains} {
  if {![llength $flops]} {
    return [list {}]
  }
  set found {}
  foreach chain $chains {
    set rest [lsearch -all -inline -not -exact $chains $chain]
    foreach tail [assignments [lrange $flops 1 end] $rest] {
      lappend found [linsert $tail 0 $chain]
    }
  }
  return $found
}

set chain_successors {}
set shortest [tcl::mathfunc::min {*}[dict values $chain_flops]]
set short_chains [lmap {index flops} $chain_flops {expr {$flops == $shortest ? $index : [continue]}}]
if {[llength $short_chains] < [llength $new_flops]} {
  error "$::name: [llength $short_chains] chains of $shortest flops for [llength $new_flops] new flops"
}
set slot_of {}
foreach flop $new_flops {
  foreach index $short_chains {
    dict set slot_of [$flop getName] $index [chain_slot $flop $index]
  }
}
set best_assignment ""
set best_hop 1e9
foreach assignment [assignments $new_flops $short_chains] {
  set hop 0
  foreach flop $new_flops index $assignment {
    set hop [expr {max($hop, [lindex [dict get $slot_of [$flop getName] $index] 3])}]
  }
  if {$hop < $best_hop} {
    set best_assignment $assignment
    set best_hop $hop
  }
}

foreach flop $new_flops index $best_assignment {
  lassign [dict get $slot_of [$flop getName] $index] index before after reach
  set scan_net [net_of $after SCD]
  set iterm [$after findITerm SCD]
  $iterm disconnect
  [$flop findITerm SCD] connect $scan_net
  $iterm connect [net_of $flop Q]
  [$flop findITerm SCE] connect [net_of $before SCE]
  dict incr chain_flops $index
  lappend chain_successors [list $after $before]
  set position [expr {[lsearch -exact [dict get $chains $index] $before] + 2}]
  puts [format "%s: %s joins chain %d as flop %d, after %s (%.0f um away) and before %s" \
    $name [$flop getName] $index $position [$before getName] $reach [$after getName]]
}
puts "$name: chains hold [join [dict values $chain_flops] {, }] flops"
save_step 2_patch

# Hold the frozen cells and legalize the patch near its planned places
proc hold_frozen {} {
  set held {}
  foreach inst [$::block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::frozen_cells [$inst getName]] && [dict get $::frozen_cells [$inst getName]] eq $state
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  set held [hold_frozen]
  detailed_placement
  release $held
  set moved {}
  foreach inst [$::block getInsts] {
    set cell_name [$inst getName]
    if {[dict exists $::frozen_cells $cell_name]
        && [lindex [dict get $::frozen_cells $cell_name] 1] ne [$inst getLocation]} {
      lappend moved $cell_name
    }
  }
  if {[llength $moved]} {
    error "$::name: legalization moved [llength $moved] frozen cells, first [lindex $moved 0]"
  }
}

legalize
foreach inst $patch_cells {
  puts [format "%s: %s (%s) placed at %.2f %.2f" $name [$inst getName] [master_of $inst] {*}[centre $inst]]
}
save_step 3_place

# Repair slew, capacitance and hold on the sign-off's parasitics, the new nets estimated from placement
# Delay cells are banned, so a hold endpoint that the repair leaves is mended with ordinary buffers.
set hold_buffer_master sky130_fd_sc_hd__buf_1
proc report_misses {} {
  puts [format "%s: pins over the slew limit %d, over the capacitance limit %d, setup %.3f ns, hold %.3f ns" \
    $::name [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    report_check_types -max_slew -max_capacitance -violators
  }
}

proc new_endpoints {} {
  set pins {}
  foreach inst [concat $::patch_cells [lmap slot $::chain_successors {lindex $slot 0}]] {
    foreach pin {D SCD} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  return $pins
}

proc mend_hold {} {
  set mended 0
  foreach round {1 2 3} {
    set paths [find_timing_paths -path_delay min -to [new_endpoints] -group_path_count 20 -slack_max $::eco_hold_margin]
    if {![llength $paths]} break
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set iterm [$::block findITerm $endpoint]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::hold_buffer_master] ${::name}_hold$mended]
      set buffered [odb::dbNet_create $::block ${::name}_hold${mended}_net]
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $buffered
      [$buffer findITerm X] connect $buffered
      puts [format "%s: hold %.3f ns at %s mended with %s" $::name [get_property $path slack] $endpoint [$buffer getName]]
      incr mended
    }
  }
  return $mended
}

# The frozen cells keep their masters, so the repair only buffers; hold is repaired where it is missed,
# and the new endpoints are given the flow's hold margin by ordinary buffers
proc hold_masters {held} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}

# List the pins over the slew or capacitance limit that lie on the patch's nets
proc patch_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set touched [touched_nets]
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set iterm [$::block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $touched} {
      lappend misses $pin
    }
  }
  return $misses
}

# The tool's repairs run only where a limit or hold is missed, since each run takes the wires off nets
# that it passes over unchanged
proc repair_round {} {
  report_misses
  set misses [patch_misses]
  if {[llength $misses]} {
    puts "$::name: [llength $misses] pins of the patch over a limit, first [lindex $misses 0]; repairing"
    hold_masters 1
    repair_design {*}$::repair_design_options
    hold_masters 0
  } else {
    puts "$::name: no pin of the patch over a limit"
  }
  if {[sta::worst_slack -min] < 0} {
    hold_masters 1
    repair_timing -hold -hold_margin 0 -max_buffer_percent $::hold_buffer_percent
    hold_masters 0
  } else {
    puts "$::name: no hold miss"
  }
  puts "$::name: Inserted [mend_hold] hold buffers at the new endpoints"
  report_misses
}

estimate_parasitics -placement
foreach {corner spef} [list slow $::env(SIGNOFF_SPEF_SLOW) fast $::env(SIGNOFF_SPEF_FAST)] {
  read_spef -corner $corner $spef
}
repair_round
save_step 4_repair

# Give each cell that the repair added a free run near where it stands, then legalize with the frozen cells held
proc place_repair_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]] || [lsearch -exact $::patch_cells $inst] >= 0
        || [lsearch -exact $::repair_cells $inst] >= 0} continue
    lassign [claim [[$inst getMaster] getName] [centre $inst]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend ::repair_cells $inst
    incr count
  }
  puts "$::name: $count cells of the repair given free runs, [take_out_claimed_fill] fill cells taken out under them"
}

set repair_cells {}
place_repair_cells
legalize
save_step 5_detail_place

# Take the wires off every net whose pins changed or moved, then route them incrementally

set rerouted [touched_nets]
set unwired 0
foreach net_name $rerouted {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "$name: [llength $rerouted] nets changed, wires of $unwired taken off"
global_route -end_incremental
route_in_detail $name
save_step 6_route

# Fill the rows again and connect the supplies of every new cell
filler_placement $fill_cells
global_connect
check_placement -verbose
save_step 7_fill

# Extract, and repair once more on the extracted wires where a limit or hold is still missed
extract_corners $name
report_misses
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::worst_slack -min] < 0} {
  set frozen_pins_routed [net_pins]
  global_route -start_incremental
  find_runs
  repair_round
  place_repair_cells
  legalize
  foreach net_name [touched_nets] {
    if {[lsearch -exact $rerouted $net_name] < 0} {
      lappend rerouted $net_name
    }
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_in_detail $name
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_step 8_repair_routed
  extract_corners $name
  report_misses
}

# Write the ECO database and its netlist
write_stage $name
write_verilog [file join $layout_dir $name.v]
write_sdc [file join $layout_dir $name.sdc]

# Measure each used leaf's shift on the extraction against the frozen design's own
dict for {flop choice} $leaf_choices {
  set net [$block findNet [lindex $choice 0]]
  set shifts {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $before_arrival $pin]} {
      lappend shifts [expr {([rise_arrival $pin] - [dict get $before_arrival $pin]) * 1000}]
    }
  }
  puts [format "%s: leaf %s of %s: computed shift %.1f ps, measured %.1f to %.1f ps over its %d other sinks" \
    $name [lindex $choice 0] $flop [lindex $choice 4] \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [llength $shifts]]
}
set latest_after 0.0
dict for {pin arrival} $before_arrival {
  set now [rise_arrival $pin]
  if {$now ne "" && $now > $latest_after} {
    set latest_after $now
  }
}
puts [format "%s: latest clk sink %.3f ns, frozen design %.3f ns" $name $latest_after $latest_sink]

# Recheck hold on the paths captured at the used leaves
foreach corner {fast slow} {
  dict for {flop choice} $leaf_choices {
    set pins [lmap iterm [[$block findNet [lindex $choice 0]] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    set data_pins {}
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      foreach data {D SCD} {
        if {[$inst findITerm $data] ne "NULL"} {
          lappend data_pins [get_pins [$inst getName]/$data]
        }
      }
    }
    set paths [find_timing_paths -path_delay min -to $data_pins -corner $corner]
    if {![llength $paths]} {
      error "$name: no hold path ends at the registers of [lindex $choice 0]"
    }
    puts [format "%s: worst hold at the registers of %s, %s corner: %.3f ns" $name [lindex $choice 0] $corner \
      [get_property [lindex $paths 0] slack]]
  }
}
# Report the new paths: setup at the slow corner and hold at the fast one, at each register that the patch feeds
set patch_endpoints [list {*}[lmap flop $new_flops {string cat [$flop getName] /D}] \
  {u_register_file.read_data[3]$_DFFE_PP_/D} {u_register_file.interrupt$_DFF_PP0_/D} \
  {*}[lmap slot $chain_successors {string cat [[lindex $slot 0] getName] /SCD}] \
  {*}[lmap flop $new_flops {string cat [$flop getName] /SCD}]]
foreach pin $patch_endpoints {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -corner fast] 0] slack]
  puts [format "%s: new path to %s: setup %.3f ns (slow), hold %.3f ns (fast)" $name $pin $setup $hold]
}

# Count the cells that the change added and removed, logic and fill apart
set now [cell_states]
set counts {logic_added 0 logic_removed 0 fill_added 0 fill_removed 0}
dict for {cell_name state} $now {
  if {![dict exists $frozen_cells $cell_name] || [dict get $frozen_cells $cell_name] ne $state} {
    dict incr counts [expr {[string match *__fill_* [lindex $state 0]] ? "fill_added" : "logic_added"}]
  }
}
dict for {cell_name state} $frozen_cells {
  if {![dict exists $now $cell_name] || [dict get $now $cell_name] ne $state} {
    dict incr counts [expr {[string match *__fill_* [lindex $state 0]] ? "fill_removed" : "logic_removed"}]
  }
}
puts [format "%s: logic cells added %d, removed %d; fill cells added %d, removed %d" $name \
  [dict get $counts logic_added] [dict get $counts logic_removed] [dict get $counts fill_added] [dict get $counts fill_removed]]
puts "$name: [llength $rerouted] nets rerouted"
set stream [open [file join $layout_dir ${name}_rerouted.txt] w]
puts $stream [join [lsort $rerouted] "\n"]
close $stream
