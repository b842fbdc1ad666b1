# Metal-only ECO: check, time and write the spliced design

source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) antenna.tcl]
set name $::env(ECO_NAME)
read_views both
drop_diode_gate_area
read_def [file join $layout_dir ${name}_3_splice.def]
set block [ord::get_db_block]

# Hold every cell to its master, place and orientation in release 2.1
set before [dict create]
set stream [open [file join $layout_dir ${name}_cells.txt]]
foreach line [split [string trim [read $stream]] \n] {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $stream
set differences 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set state [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $before [$inst getName]]} {
    puts "$name: [$inst getName] is not in release 2.1: FAIL"
    incr differences
  } elseif {[dict get $before [$inst getName]] ne $state} {
    puts "$name: [$inst getName] is $state against [dict get $before [$inst getName]] in release 2.1: FAIL"
    incr differences
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "$name: [llength [$block getInsts]] cells against [dict size $before] in release 2.1: FAIL"
  incr differences
}
if {$differences} {
  error "$name: $differences cells differ from release 2.1"
}
puts "$name: [dict size $before] cells, every master, place and orientation as in release 2.1"

# Check the wires of the changed nets for opens and antennas
set stream [open [file join $layout_dir ${name}_nets.txt]]
set touched [split [string trim [read $stream]] \n]
close $stream
set faults [check_wiring]
puts "$name: $faults wiring faults"
set antennas 0
foreach net_name $touched {
  set count [check_antennas -net $net_name]
  if {$count} {
    puts "$name: $net_name has $count antenna faults"
  }
  incr antennas $count
}
puts "$name: $antennas antenna faults on the [llength $touched] changed nets"

# Mark again what release 2.1 and the change marked don't-touch
set marked 0
set stream [open [file join $layout_dir ${name}_marks.txt]]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line kind object_name
  set object [expr {$kind eq "instance" ? [$block findInst $object_name] : [$block findNet $object_name]}]
  if {$object eq "NULL"} {
    error "$name: no $kind $object_name for its don't-touch mark"
  }
  $object setDoNotTouch 1
  incr marked
}
close $stream
puts "$name: $marked don't-touch marks set again"

# Write the stage and its hand-off netlist and constraints
set ::clock_tree_built 1
set_timing
write_stage $name
write_verilog [file join $layout_dir $name.v]
write_sdc [file join $layout_dir $name.sdc]

# Time the design as extracted at each corner
extract_corners $name
report_stage $name
