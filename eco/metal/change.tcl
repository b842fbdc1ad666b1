# Access-error interrupt on release 2.1's spare cells

# Registers by their RTL names, which synthesis keeps ahead of a '$' suffix
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain_name $inst]
    if {[string first "$rtl_name\$" $name] == 0 || $name eq $rtl_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "change: [llength $found] registers named $rtl_name, one expected"
  }
  return [lindex $found 0]
}

proc master_of {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "change: $what [plain_name $inst] is a [master_of $inst], not the $pattern that the trace expects"
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [plain_name $inst]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "change: net [plain_name $net] has no cell driver"
}

# Loads of a net as {instance pin} pairs
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The pin that an AND term pairs with a given pin
proc partner {pin} {
  if {[dict exists {A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1} $pin]} {
    return [dict get {A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1} $pin]
  }
  return ""
}

# The one net of a list that every bit's set holds
proc common_net {sets what} {
  set common [lindex $sets 0]
  foreach set [lrange $sets 1 end] {
    set common [lmap net $common {expr {$net in $set ? $net : [continue]}}]
  }
  set common [lsort -unique $common]
  if {[llength $common] != 1} {
    error "change: [llength $common] nets found for the $what, one expected"
  }
  puts "change: $what is net [plain_name [lindex $common 0]]"
  return [lindex $common 0]
}

# Partners of a register output on the gates that it drives, leaving out the gates of the given set
proc output_partners {register skip} {
  set net [pin_net $register Q]
  set partners {}
  foreach load [loads $net] {
    lassign $load inst pin
    if {$inst in $skip || [partner $pin] eq ""} {
      continue
    }
    set other [$inst findITerm [partner $pin]]
    if {[$other getNet] ne "NULL"} {
      lappend partners [$other getNet]
    }
  }
  return $partners
}

# Copies of a net through buffers and inverter pairs, as {net distance} from a point, nearest first
proc copies {net point} {
  lassign $point x y
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current parity]
    if {!$parity} {
      lassign [centre [driver $current]] cx cy
      lappend found [list $current [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    foreach load [loads $current] {
      lassign $load inst pin
      set master [master_of $inst]
      if {[regexp {^(clk)?buf_[0-9]+$} $master]} {
        lappend queue [pin_net $inst X] $parity
      } elseif {[regexp {^(clk)?inv_[0-9]+$} $master]} {
        lappend queue [pin_net $inst Y] [expr {!$parity}]
      }
    }
  }
  return [lsort -integer -index 1 $found]
}

# The copy of a signal whose driver stands nearest to a cell, leaving out drivers of the smallest size,
# which a long new branch would slow beyond the slew limit
proc nearest_copy {net inst what} {
  set strong {}
  foreach entry [copies $net [centre $inst]] {
    if {[regexp {_([0-9]+)$} [master_of [driver [lindex $entry 0]]] -> size] && $size >= 2} {
      lappend strong $entry
    }
  }
  if {![llength $strong]} {
    error "change: no copy of [plain_name $net] with a driver of size 2 or more"
  }
  lassign [lindex $strong 0] copy distance
  puts [format "change: %s is net %s, %.1f um from %s" $what [plain_name $copy] [micron $distance] [$inst getName]]
  return $copy
}

# Follow buffers back to the net that a register or a gate drives
proc unbuffered {net} {
  for {set stage 0} {$stage < 16} {incr stage} {
    set inst [driver $net]
    if {![regexp {^(clk)?buf_[0-9]+$} [master_of $inst]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
  return $net
}

# Input nets of the gate that drives a net
proc gate_inputs {net} {
  set inputs {}
  foreach iterm [[driver $net] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return $inputs
}

# Trace the nets of release 2.1 that the change joins
proc trace_nets {} {
  set nets [dict create]
  set status {}
  set enable {}
  foreach bit {0 1 2 3} {
    lappend status [register "u_register_file.irq_status\[$bit\]"]
    lappend enable [register "u_register_file.irq_enable\[$bit\]"]
  }

  # Core reset, shared by both interrupt registers, from the root of its buffer tree
  set resets [lsort -unique [lmap inst [concat $status $enable] {pin_net $inst RESET_B}]]
  if {[llength $resets] != 1} {
    error "change: the interrupt registers take [llength $resets] reset nets, one expected"
  }
  dict set nets core_reset [unbuffered [lindex $resets 0]]
  puts "change: core reset tree starts at net [plain_name [dict get $nets core_reset]]"

  # Perform strobe and refusal in front of the error register
  set error_register [register u_register_file.error]
  expect_master $error_register sedfxtp_* "error register"
  dict set nets perform [pin_net $error_register DE]
  dict set nets refusal [pin_net $error_register D]
  puts "change: perform strobe is net [plain_name [dict get $nets perform]], refusal is net [plain_name [dict get $nets refusal]]"

  # IRQ_STATUS clear: each bit keeps its value through an OR of the inverted data bit and the inverted write select
  set keep_gates {}
  set select_sets {}
  foreach register $status {
    set keep ""
    foreach load [loads [pin_net $register Q]] {
      lassign $load inst pin
      if {[string match o21ai_* [master_of $inst]] && $pin eq "B1"} {
        set keep $inst
      }
    }
    if {$keep eq ""} {
      error "change: no o21ai keeps [plain_name $register]"
    }
    lappend keep_gates $keep
    lappend select_sets [list [pin_net $keep A1] [pin_net $keep A2]]
  }
  set status_write_n [common_net $select_sets "IRQ_STATUS write select (low)"]

  # IRQ_ENABLE load: each bit's next state is hold & enable | load & data
  set enable_gates {}
  set load_sets {}
  foreach register $enable {
    set next [driver [pin_net $register D]]
    expect_master $next a22o_* "IRQ_ENABLE next state"
    lappend enable_gates $next
    set q_pin ""
    foreach iterm [$next getITerms] {
      if {[$iterm getNet] eq [pin_net $register Q]} {
        set q_pin [[$iterm getMTerm] getName]
      }
    }
    if {$q_pin eq ""} {
      error "change: [plain_name $register] does not feed back into [plain_name $next]"
    }
    set other [expr {[string index $q_pin 0] eq "A" ? "B" : "A"}]
    lappend load_sets [list [pin_net $next ${other}1] [pin_net $next ${other}2]]
  }
  set enable_load [common_net $load_sets "IRQ_ENABLE write select"]
  expect_master [driver $enable_load] inv_* "IRQ_ENABLE write select"
  set enable_load_n [pin_net [driver $enable_load] A]

  # Word selects of the read multiplexer, which pair each bit with its word's decode
  set interrupt_register [register u_register_file.interrupt]
  dict set nets interrupt_next [pin_net $interrupt_register D]
  set interrupt_gates [list [driver [dict get $nets interrupt_next]]]
  foreach iterm [[lindex $interrupt_gates 0] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
      catch {lappend interrupt_gates [driver [$iterm getNet]]}
    }
  }
  set status_word [common_net [lmap register $status {output_partners $register [concat $keep_gates $interrupt_gates]}] \
    "IRQ_STATUS read select"]
  set enable_word [common_net [lmap register $enable {output_partners $register [concat $enable_gates $interrupt_gates]}] \
    "IRQ_ENABLE read select"]

  # Both write selects are the register write strobe ANDed with their word's read select, which share the
  # decode of the upper word bits; the change decodes words 4 and 5 again from that and address bits 2 to 4
  foreach {select word what} [list $status_write_n $status_word IRQ_STATUS $enable_load_n $enable_word IRQ_ENABLE] {
    expect_master [driver $select] nand2_* "$what write select"
    set others [lmap net [gate_inputs $select] {expr {$net eq $word ? [continue] : $net}}]
    if {[llength $others] != 1} {
      error "change: the $what write select does not join its read select with one strobe"
    }
    lappend strobes [lindex $others 0]
  }
  if {[lindex $strobes 0] ne [lindex $strobes 1]} {
    error "change: the IRQ_STATUS and IRQ_ENABLE write selects take two strobes"
  }
  dict set nets register_write [lindex $strobes 0]
  puts "change: register write strobe is net [plain_name [dict get $nets register_write]]"
  set upper [lmap net [gate_inputs $status_word] {expr {$net in [gate_inputs $enable_word] ? $net : [continue]}}]
  if {[llength $upper] != 1} {
    error "change: the IRQ_STATUS and IRQ_ENABLE read selects share [llength $upper] inputs, one expected"
  }
  dict set nets upper_word [lindex $upper 0]
  puts "change: upper word bits are net [plain_name [lindex $upper 0]]"
  foreach bit {2 3 4} {
    dict set nets address_$bit [pin_net [register "u_apb_bridge.address\[$bit\]"] Q]
  }

  # Read strobe: a performed access that does not write, the gate of the register words
  set write_net [unbuffered [pin_net [register u_apb_bridge.write] Q]]
  dict set nets write $write_net
  set strobe ""
  foreach load [loads [dict get $nets perform]] {
    lassign $load inst pin
    if {[string match and2b_* [master_of $inst]] && $pin eq "B" && [unbuffered [pin_net $inst A_N]] eq $write_net} {
      set strobe [pin_net $inst X]
    }
  }
  if {$strobe eq ""} {
    error "change: no gate of the perform strobe and the inverted write"
  }
  dict set nets read_strobe $strobe
  puts "change: read strobe is net [plain_name $strobe]"

  # Bit 4's read data and write data
  set read_register [register "u_register_file.read_data\[4\]"]
  dict set nets read_next [pin_net $read_register D]
  dict set nets write_data [pin_net [register "u_apb_bridge.write_data\[4\]"] Q]
  dict set nets read_register $read_register
  dict set nets interrupt_register $interrupt_register
  foreach key {read_next interrupt_next write_data} {
    puts "change: [string map {_ " "} $key] is net [plain_name [dict get $nets $key]]"
  }
  return $nets
}

# Spares by distance from the register file's registers, nearest first
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_file_centre {} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match u_register_file.* [plain_name $inst]] && [string match sdf* [master_of $inst]]} {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {!$count} {
    error "change: no register of the register file"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc abuts_picked {inst picked} {
  set box [$inst getBBox]
  foreach other [dict values $picked] {
    set other_box [$other getBBox]
    if {[$box yMin] == [$other_box yMin] && ([$box xMax] == [$other_box xMin] || [$box xMin] == [$other_box xMax])} {
      return 1
    }
  }
  return 0
}

proc pick_spares {kinds} {
  lassign [register_file_centre] x y
  puts [format "change: register file centre (%.1f %.1f) um" [micron $x] [micron $y]]
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_[a-z]+_[0-9]+_([a-z0-9]+)_[a-d]$} [$inst getName] -> kind]} {
      lassign [centre $inst] cx cy
      dict lappend free $kind [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
    }
  }
  set picked [dict create]
  foreach {role kind} $kinds {
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
      error "change: no free spare $kind for $role"
    }
    # Leave a gate beside one already picked where another of the same group will do, since the pins of
    # two abutting small gates leave the router too little room under release 2.1's wires
    set sorted [lsort -real -index 0 [dict get $free $kind]]
    set choice 0
    for {set index 0} {$index < [llength $sorted]} {incr index} {
      if {[lindex $sorted $index 0] > [lindex $sorted 0 0] + [dbu 40]} {
        break
      }
      if {![abuts_picked [lindex $sorted $index 1] $picked]} {
        set choice $index
        break
      }
    }
    lassign [lindex $sorted $choice] distance inst
    dict set free $kind [lreplace $sorted $choice $choice]
    dict set picked $role $inst
    puts [format "change: %s is %s, %.1f um from the register file" $role [$inst getName] [micron $distance]]
  }
  return $picked
}

# Rewire one pin, printing the net that it leaves and the one that it joins
set touched_nets [dict create]
set crossing_nets {}
set unmarked_nets {}

# A net of a small register-file driver that the change extends to the spare group, which the router takes first
proc crossing {net} {
  lappend ::crossing_nets [$net getName]
  return $net
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::unmarked_nets $old
    }
    touch $old
    $iterm disconnect
    puts "change: cut [$inst getName]/$pin from [plain_name $old]"
  }
  $iterm connect $net
  touch $net
  puts "change: [$inst getName]/$pin joins [plain_name $net]"
}

# A high tie net of a spare's own group that no spare uses any more
proc tie_high {inst} {
  regexp {^(spare_[a-z]+_[0-9]+_)} [$inst getName] -> prefix
  foreach letter {a b c d} {
    set net [$::block findNet ${prefix}tie_${letter}_high]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::unmarked_nets $net
      }
      return $net
    }
  }
  error "change: no free high tie in the group of [$inst getName]"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "change: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  puts "change: made net $name"
  return $net
}

# A gate output on a net of its own, named after its role
proc gate_output {inst pin name} {
  set net [new_net $name]
  rewire $inst $pin $net
  return $net
}

proc apply_change {} {
  set nets [trace_nets]
  set spares [pick_spares {
    status_register sdfrtp enable_register sdfrtp event_gate nand2
    upper_gate nor3 word_gate nand2 address_inverter inv bit_gate a22oi hit_gate nor2 read_gate a21oi read_inverter xor2
    write_gate nand2 word_write_gate nor2 load_gate o21ai enable_gate mux2
    clear_gate nand3 keep_gate nand2 status_gate o21ai
    interrupt_term_gate a21oi interrupt_gate inv
  }]
  foreach inst [dict values $spares] {
    $inst setDoNotTouch 0
  }
  dict with spares {}

  # Both registers leave their ties for the core reset and their next state, and stay on their chains and leaves
  set status_q [pin_net $status_register Q]
  set enable_q [pin_net $enable_register Q]
  set core_reset [nearest_copy [dict get $nets core_reset] $status_register "core reset"]
  rewire $status_register RESET_B $core_reset
  rewire $enable_register RESET_B $core_reset

  # Decode of words 4 and 5 from the upper word bits and address bits 2 to 4, each taken from its nearest copy
  set address_2 [nearest_copy [dict get $nets address_2] $address_inverter "address bit 2"]
  # The NOR3 keeps its C input on its tie, low, which makes it a NOR2
  set upper_n [gate_output $upper_gate Y eco_access_error_upper_n]
  rewire $upper_gate A [crossing [dict get $nets upper_word]]
  rewire $upper_gate B [nearest_copy [dict get $nets address_3] $upper_gate "address bit 3"]
  set word_n [gate_output $word_gate Y eco_access_error_word_n]
  rewire $word_gate A $upper_n
  rewire $word_gate B [nearest_copy [dict get $nets address_4] $word_gate "address bit 4"]
  set address_2_n [gate_output $address_inverter Y eco_access_error_address_2_n]
  rewire $address_inverter A $address_2

  # Read data bit 4: release 2.1's multiplexer ORed with either word's bit on a performed read
  # Release 2.1's multiplexer gives 0 for bit 4 of both words, so the OR leaves every other word as it was.
  set bit_n [gate_output $bit_gate Y eco_access_error_bit_n]
  rewire $bit_gate A1 $address_2
  rewire $bit_gate A2 $enable_q
  rewire $bit_gate B1 $address_2_n
  rewire $bit_gate B2 $status_q
  set hit [gate_output $hit_gate Y eco_access_error_hit]
  rewire $hit_gate A $word_n
  rewire $hit_gate B $bit_n
  set read_n [gate_output $read_gate Y eco_access_error_read_n]
  rewire $read_gate A1 [dict get $nets read_strobe]
  rewire $read_gate A2 $hit
  rewire $read_gate B1 [dict get $nets read_next]
  # The XOR2 takes B from its group's free high tie, which makes it an inverter
  set read_next [gate_output $read_inverter X eco_access_error_read_next]
  rewire $read_inverter A $read_n
  rewire $read_inverter B [tie_high $read_inverter]
  rewire [dict get $nets read_register] D $read_next

  # Register writes of words 4 and 5: a performed write decodes to no hole and no replica there
  set write_n [gate_output $write_gate Y eco_access_error_write_n]
  rewire $write_gate A [crossing [dict get $nets perform]]
  rewire $write_gate B [nearest_copy [dict get $nets write] $write_gate "write"]
  set word_write [gate_output $word_write_gate Y eco_access_error_word_write]
  rewire $word_write_gate A $write_n
  rewire $word_write_gate B $word_n

  # IRQ_ENABLE[4]: loaded by a register write of word 5
  # Both OR inputs of the O21AI take the same net, which makes it a NAND2
  set load_n [gate_output $load_gate Y eco_access_error_load_n]
  rewire $load_gate A1 $word_write
  rewire $load_gate A2 $word_write
  rewire $load_gate B1 $address_2
  set enable_next [gate_output $enable_gate X eco_access_error_enable_next]
  rewire $enable_gate A0 [dict get $nets write_data]
  rewire $enable_gate A1 $enable_q
  rewire $enable_gate S $load_n
  rewire $enable_register D $enable_next

  # IRQ_STATUS[4]: set by a refused access that is performed, cleared by a register write of 1 to word 4
  set clear_n [gate_output $clear_gate Y eco_access_error_clear_n]
  rewire $clear_gate A $word_write
  rewire $clear_gate B $address_2_n
  rewire $clear_gate C [dict get $nets write_data]
  set event_n [gate_output $event_gate Y eco_access_error_event_n]
  rewire $event_gate A [dict get $nets perform]
  rewire $event_gate B [crossing [dict get $nets refusal]]
  set keep_n [gate_output $keep_gate Y eco_access_error_keep_n]
  rewire $keep_gate A $status_q
  rewire $keep_gate B $clear_n
  # Both OR inputs of the o21ai take the same net, which makes it a NAND of keep_n and event_n
  set status_next [gate_output $status_gate Y eco_access_error_status_next]
  rewire $status_gate A1 $keep_n
  rewire $status_gate A2 $keep_n
  rewire $status_gate B1 $event_n
  rewire $status_register D $status_next

  # Interrupt: bit 4 with its enable joins the OR of bits 0 to 3
  set interrupt_n [gate_output $interrupt_term_gate Y eco_access_error_interrupt_n]
  rewire $interrupt_term_gate A1 $status_q
  rewire $interrupt_term_gate A2 $enable_q
  rewire $interrupt_term_gate B1 [crossing [dict get $nets interrupt_next]]
  set interrupt_next [gate_output $interrupt_gate Y eco_access_error_interrupt_next]
  rewire $interrupt_gate A $interrupt_n
  rewire [dict get $nets interrupt_register] D $interrupt_next

  # Keep the used gates and the tie nets as they are from now on
  foreach net [lsort -unique $::unmarked_nets] {
    $net setDoNotTouch 1
  }
  foreach {role inst} $spares {
    if {![string match *register $role]} {
      $inst setDoNotTouch 1
    }
  }
  return $spares
}
