# Metal-only ECO: netlist change on release 2.1's final database

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join [file dirname [info script]] change.tcl]
set name $::env(ECO_NAME)
read_views
read_db [file join $layout_dir ${name}_0_start.odb]
set block [ord::get_db_block]

# Note every cell's master, place and orientation before the change
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

set before [cell_states]
set stream [open [file join $layout_dir ${name}_cells.txt] w]
dict for {inst state} $before {
  puts $stream [list $inst {*}$state]
}
close $stream
puts "$name: [dict size $before] cells noted"

# Change the netlist
set spares [apply_change]

# Stop on any cell added, removed, resized, moved or turned
set after [cell_states]
set differences 0
dict for {inst state} $after {
  if {![dict exists $before $inst]} {
    puts "$name: $inst was added: FAIL"
    incr differences
  } elseif {[dict get $before $inst] ne $state} {
    puts "$name: $inst is [join $state] against [join [dict get $before $inst]] in release 2.1: FAIL"
    incr differences
  }
}
dict for {inst state} $before {
  if {![dict exists $after $inst]} {
    puts "$name: $inst was removed: FAIL"
    incr differences
  }
}
if {$differences} {
  error "$name: $differences cells differ from release 2.1"
}
puts "$name: every master, place and orientation as in release 2.1"

# Take the wires off every net that the change touched, and list them for the router
set stream [open [file join $layout_dir ${name}_nets.txt] w]
foreach net_name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $net_name
}
close $stream
puts "$name: [dict size $touched_nets] nets touched"
set stream [open [file join $layout_dir ${name}_first.txt] w]
foreach net_name [lsort -unique $crossing_nets] {
  puts $stream $net_name
}
close $stream

# List the used spares with their nets, and hold them to the committed list
set stream [open [file join $layout_dir ${name}_spares.txt] w]
set used {}
foreach {role inst} $spares {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![string match *tie_* [[$iterm getNet] getName]]} {
      lappend pins "[[$iterm getMTerm] getName]=[plain_name [$iterm getNet]]"
    }
  }
  puts $stream "[$inst getName]  # $role: [join $pins {, }]"
  lappend used [$inst getName]
}
close $stream
set committed {}
set source [open $::env(SPARE_USED)]
foreach line [split [read $source] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend committed $line
  }
}
close $source
if {[lsort $used] ne [lsort $committed]} {
  error "$name: the change uses [lsort $used], but $::env(SPARE_USED) lists [lsort $committed]"
}
puts "$name: [llength $used] used spares as listed in $::env(SPARE_USED)"

# Note the don't-touch marks, which the DEF does not carry to the later steps
set stream [open [file join $layout_dir ${name}_marks.txt] w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream [list instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream [list net [$net getName]]
  }
}
close $stream

write_db [file join $layout_dir ${name}_1_change.odb]
write_def [file join $layout_dir ${name}_1_change.def]
