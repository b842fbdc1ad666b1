# Clock nets over the slew aim

# Give each clock driver whose net leaves a pin over the aim a copy for the farther half of its loads
# The clock tree stage balances on estimated wires, which the extraction exceeds most on the longest
# clock nets. The copy stands a little way towards the loads that it takes, since its input wire slows
# the driver's own input net, and shares that input, so every sink keeps its count of stages. A driver of one pin gets a buffer halfway instead, which
# delays that pin by a stage.
proc clock_pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[llength $pin] ? [get_property $pin slew_max] : 0.0}]
}

# Sizes a clock driver may grow through, to drive 8 at most since drive 16 is banned
set eco_clock_size_ladders {
  {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
  {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
}

# Find the next larger clock inverter or buffer of a cell, or none past the largest
proc larger_clock_master {cell} {
  set name [[$cell getMaster] getName]
  foreach ladder $::eco_clock_size_ladders {
    set index [lsearch -exact $ladder $name]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
    }
  }
  return ""
}

proc held_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list [$inst isDoNotTouch] [expr {$old ne "NULL" ? [$old isDoNotTouch] : 0}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $flags 0]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $flags 1]
  }
  $net setDoNotTouch [lindex $flags 2]
}

proc copy_slow_clock_drivers {block aim} {
  set slow_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match *__clk* [[$driver getMaster] getName]]} continue
    if {[regexp {^clk_(trunk|dist)_} [$driver getName]]} {
      set upper 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^clk_(trunk|dist)_} [[$iterm getInst] getName]]} {
          set upper 0
        }
      }
      if {$upper} continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [clock_pin_slew $iterm])}]
      }
    }
    if {$worst > $aim} {
      lappend slow_drivers $driver $worst
    }
  }

  set copies 0
  set repeaters 0
  set upsized 0
  foreach {driver worst} $slow_drivers {
    set driver_output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set driver_input [$driver findITerm A]
    lassign [$driver getLocation] driver_x driver_y
    set loads [lmap iterm [[$driver_output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} {
      set load [lindex $loads 0]
      lassign [$load getAvgXY] found load_x load_y
      set name [$driver getName]_eco
      while {[$block findInst $name] ne "NULL"} {
        append name _eco
      }
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_clock_repeater] $name]
      $repeater setLocation [expr {int(($driver_x + $load_x) / 2)}] [expr {int(($driver_y + $load_y) / 2)}]
      $repeater setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      held_connect [$repeater findITerm A] [$driver_output getNet]
      foreach iterm [$repeater getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      held_connect $load $net
      $repeater setDoNotTouch [$driver isDoNotTouch]
      $net setDoNotTouch [[$driver_output getNet] isDoNotTouch]
      incr repeaters
      puts [format "eco: %s drives one clock pin at %.3f ns, a repeater %s halfway" [$driver getName] $worst $name]
      continue
    }

    # Size up a driver whose loads are one tap and its copies, rather than part them
    # The balance measures a tap with the copies that share its input net. A copy of the tap's pad that
    # took the tap's split copy put that copy's sinks outside the window the balance measured, and they
    # ended 0.09 ns after every window.
    set bases [lsort -unique [lmap load $loads {regsub {(_split|_eco)*$} [[$load getInst] getName] ""}]]
    if {[llength $bases] == 1 && [regexp {^clk_tap_\d+$} [lindex $bases 0]]} {
      set larger [larger_clock_master $driver]
      if {$larger ne ""} {
        swap_held $driver $larger
        incr upsized
        puts [format "eco: %s at %.3f ns drives %s and its copies, sized up to %s" [$driver getName] $worst \
          [lindex $bases 0] [$larger getName]]
        continue
      }
    }

    set loads [lsort -real -index 0 [lmap load $loads {
      lassign [$load getAvgXY] found x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y
    }]]
    set taken [lrange $loads [expr {[llength $loads] / 2}] end]
    set far_x [expr {[tcl::mathop::+ {*}[lmap load $taken {lindex $load 2}]] / [llength $taken]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap load $taken {lindex $load 3}]] / [llength $taken]}]
    set name [$driver getName]_eco
    while {[$block findInst $name] ne "NULL"} {
      append name _eco
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation [expr {int($driver_x + ($far_x - $driver_x) * $::eco_clock_copy_shift)}] \
      [expr {int($driver_y + ($far_y - $driver_y) * $::eco_clock_copy_shift)}]
    $copy setPlacementStatus PLACED
    held_connect [$copy findITerm A] [$driver_input getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $copy setDoNotTouch [$driver isDoNotTouch]
    foreach load $taken {
      held_connect [lindex $load 1] $net
    }
    $net setDoNotTouch [[$driver_output getNet] isDoNotTouch]
    incr copies
    puts [format "eco: %s at %.3f ns, %d of its %d clock pins moved to %s" [$driver getName] $worst \
      [llength $taken] [llength $loads] $name]
  }
  global_connect
  puts "eco: $copies clock drivers copied, $upsized sized up and $repeaters repeaters put in for slew over $aim ns"
  return [expr {$copies + $upsized + $repeaters}]
}
