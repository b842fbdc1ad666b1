# Spare cell check

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "spare_check: $message: FAIL"
  exit 1
}

# Names of a list file, one a line, with '#' comments
proc read_names {variable} {
  set path $::env($variable)
  if {[catch {open $path} stream]} {
    fail "cannot read $variable $path"
  }
  set names {}
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength [split $line]] != 1} {
      fail "$path line $number holds more than one name: $line"
    }
    lappend names $line
  }
  close $stream
  return $names
}

# Check the inputs before the views are read
foreach variable {SPARE_DB SPARE_USED LIB_BANNED} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {![file readable $::env(SPARE_DB)]} {
  fail "cannot read SPARE_DB $::env(SPARE_DB)"
}
set used [read_names SPARE_USED]
set banned [read_names LIB_BANNED]
if {![llength $banned]} {
  fail "no banned pattern in $::env(LIB_BANNED)"
}
puts "spare_check: $::env(SPARE_DB), [llength $used] used spares in $::env(SPARE_USED),\
  [llength $banned] banned patterns in $::env(LIB_BANNED)"

read_views
if {[catch {read_db $::env(SPARE_DB)} message]} {
  fail "cannot read $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SPARE_DB) holds no block"
}
if {[catch {spare_plan $block} plan]} {
  fail "cannot plan the groups: $plan"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

# Drivers of a net as {iterm ITERM} or {port BTERM}
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc only_driver {net} {
  if {$net eq "NULL"} {
    error "open"
  }
  set found [drivers $net]
  if {[llength $found] != 1} {
    error "on [$net getName] with [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc lib_cell {master} {
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    error "has no Liberty cell for $master"
  }
  return [lindex $cells 0]
}

proc repeater_input {inst} {
  set inputs [signal_terms $inst Input]
  if {[llength $inputs] != 1} {
    error "reaches [$inst getName] with [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

# Tie cell of the group that holds a pin on its LO or HI output
proc group_tie {iterm output prefix} {
  lassign [only_driver [$iterm getNet]] type source
  if {$type eq "port"} {
    error "comes from port [$source getName]"
  }
  set driver [$source getInst]
  if {[[$driver getMaster] getName] ne $::tie_master || [[$source getMTerm] getName] ne $output
      || ![string match ${prefix}tie_? [$driver getName]]} {
    error "on [[$iterm getNet] getName] from [pin_name $source], not on $output of a tie cell of its group"
  }
  return $driver
}

# Follow a pin back through buffers and inverters to a port
# Timing repair puts pairs of inverters on data nets, so a data pin only needs an even count of them.
proc trace_to_port {iterm port even} {
  set net [$iterm getNet]
  set inversions 0
  for {set stage 0} {$stage < 100} {incr stage} {
    lassign [only_driver $net] type source
    if {$type eq "port"} {
      if {[$source getName] ne $port} {
        error "comes from port [$source getName], not $port"
      }
      if {$even && $inversions % 2} {
        error "comes from $port through $inversions inverters"
      }
      return
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      error "is gated by [$driver getName]"
    }
    set cell [lib_cell $master]
    if {[$cell is_inverter]} {
      incr inversions
    } elseif {![$cell is_buffer]} {
      error "comes from [pin_name $source] ($master), not from $port"
    }
    set net [[repeater_input $driver] getNet]
  }
  error "reaches no port within $stage stages"
}

# Follow a scan data pin back through buffers and inverter pairs to a register, a latch or a scan input
proc trace_scan_data {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set stage 0} {$stage < 100} {incr stage} {
    lassign [only_driver $net] type source
    if {$type eq "port" && [string first "$::scan_in_port\[" [$source getName]] != 0} {
      error "comes from port [$source getName]"
    }
    if {$type eq "port"} {
      set origin [$source getName]
      break
    }
    set origin [pin_name $source]
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {$master eq $::tie_master} {
      error "is tied by $origin"
    }
    set cell [lib_cell $master]
    if {[$cell is_inverter]} {
      incr inversions
    } elseif {[get_property $cell is_sequential] && [[$source getMTerm] getName] eq "Q"} {
      break
    } elseif {![$cell is_buffer]} {
      error "comes from $origin ($master), not from a chain"
    }
    set net [[repeater_input $driver] getNet]
  }
  if {$stage == 100} {
    error "reaches no chain within $stage stages"
  }
  if {$inversions % 2} {
    error "comes from $origin through $inversions inverters"
  }
}

# Pin faults of one unused spare
proc pin_faults {inst kind prefix members} {
  set faults {}

  # Registers: D low and RESET_B high on one tie cell, the rest as every scan register
  if {$kind eq "sdfrtp"} {
    set ties {}
    foreach {pin output} {D LO RESET_B HI} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend faults "[$inst getName] has no pin $pin"
      } elseif {[catch {group_tie $iterm $output $prefix} tie]} {
        lappend faults "[pin_name $iterm] $tie"
      } else {
        lappend ties $tie
      }
    }
    if {[llength $ties] == 2 && [lindex $ties 0] ne [lindex $ties 1]} {
      lappend faults "[$inst getName] takes D and RESET_B from two tie cells"
    }
    foreach {pin check} [list CLK {trace_to_port $iterm $::clock_structure_port 0} \
                             SCE {trace_to_port $iterm $::scan_enable_port 1} \
                             SCD {trace_scan_data $iterm}] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend faults "[$inst getName] has no pin $pin"
      } elseif {[catch $check message]} {
        lappend faults "[pin_name $iterm] $message"
      }
    }
    return $faults
  }

  # Ties: each output on its own net, loaded by the group's spares alone
  if {$kind eq "tie"} {
    foreach {pin level} {LO low HI high} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend faults "[$inst getName] has no pin $pin"
        continue
      }
      set net [$iterm getNet]
      set expected [$inst getName]_$level
      if {$net eq "NULL"} {
        lappend faults "[pin_name $iterm] open"
        continue
      }
      if {[$net getName] ne $expected} {
        lappend faults "[pin_name $iterm] on [$net getName], not on $expected"
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && !([$load isInputSignal] && [dict exists $members [[$load getInst] getName]])} {
          lappend faults "[$net getName] reaches [pin_name $load]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend faults "[$net getName] reaches port [$bterm getName]"
      }
    }
    return $faults
  }

  # Diodes: every pin open
  if {$kind eq "diode"} {
    foreach iterm [concat [signal_terms $inst Input] [signal_terms $inst Output]] {
      if {[$iterm getNet] ne "NULL"} {
        lappend faults "[pin_name $iterm] on [[$iterm getNet] getName]"
      }
    }
    return $faults
  }

  # Gates: every input low on a tie cell of the group, outputs open
  foreach iterm [signal_terms $inst Input] {
    if {[catch {group_tie $iterm LO $prefix} message]} {
      lappend faults "[pin_name $iterm] $message"
    }
  }
  foreach iterm [signal_terms $inst Output] {
    if {[$iterm getNet] ne "NULL"} {
      lappend faults "[pin_name $iterm] drives [[$iterm getNet] getName]"
    }
  }
  return $faults
}

# Judge every group of the plan
set planned [dict create]
set total_faults 0
set total_found 0
set total_cells 0
foreach entry $plan {
  dict with entry {}
  set prefix spare_${band}_${group}_
  set cells [spare_cells $band $group]
  set members [dict create]
  foreach {name kind master} $cells {
    dict set members $name $kind
    dict set planned $name 1
  }
  lassign $region left bottom right top
  set faults {}
  set found 0
  set group_used 0

  foreach {name kind master} $cells {
    incr total_cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    incr found

    # Place and master, which a metal-only change keeps, so used spares too
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      lappend faults "$name is $actual, not $master"
    }
    foreach pattern $banned {
      if {[string match $pattern $actual]} {
        lappend faults "$name is of the banned master $actual"
        break
      }
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    } else {
      set box [$inst getBBox]
      if {[micron [$box xMin]] < $left - 1e-6 || [micron [$box yMin]] < $bottom - 1e-6
          || [micron [$box xMax]] > $right + 1e-6 || [micron [$box yMax]] > $top + 1e-6} {
        lappend faults [format "%s at (%.2f %.2f) is outside the region" $name [micron [$box xMin]] [micron [$box yMin]]]
      }
    }
    if {$name in $used} {
      incr group_used
      continue
    }

    # Don't-touch on everything but the registers
    if {$kind eq "sdfrtp" && [$inst isDoNotTouch]} {
      lappend faults "$name is marked don't-touch"
    } elseif {$kind ne "sdfrtp" && ![$inst isDoNotTouch]} {
      lappend faults "$name is not marked don't-touch"
    }
    if {$actual eq $master} {
      lappend faults {*}[pin_faults $inst $kind $prefix $members]
    }
  }

  if {$found == 0} {
    set faults [list "group missing"]
  }
  incr total_found $found
  incr total_faults [llength $faults]
  set line [format "spare_check: %s %d %s, region (%.2f %.2f) to (%.2f %.2f) um, %d of %d cells" \
    $band $group $half $left $bottom $right $top $found [expr {[llength $cells] / 3}]]
  if {$group_used} {
    append line ", $group_used used"
  }
  if {[llength $faults]} {
    puts "$line: [join $faults {, }]: FAIL"
  } else {
    puts "$line: PASS"
  }
}

# Find spares that the plan does not know, and used names that are no spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    puts "spare_check: [$inst getName] ([[$inst getMaster] getName]) is not in the plan: FAIL"
    incr total_faults
  }
}
foreach name [lsort -unique $used] {
  if {![dict exists $planned $name]} {
    puts "spare_check: used name $name in $::env(SPARE_USED) is no planned spare: FAIL"
    incr total_faults
  }
}

# Sum up
set verdict [expr {$total_faults ? "FAIL" : "PASS"}]
set fault_count [expr {$total_faults == 1 ? "1 fault" : "$total_faults faults"}]
puts "spare_check: [file tail $::env(SPARE_DB)]: [llength $plan] groups, $total_found of $total_cells cells,\
  [llength [lsort -unique $used]] used, $fault_count: $verdict"
if {$total_faults} {
  exit 1
}
