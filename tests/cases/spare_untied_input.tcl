# Spare gate with one input untied

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Find the gate's input pin
lassign [split $::env(SPARE_CASE_PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  error "spare case: no instance $inst_name in $::env(SPARE_DB)"
}
set iterm [$inst findITerm $pin_name]
if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
  error "spare case: $inst_name has no input pin $pin_name"
}
set net [$iterm getNet]
if {$net eq "NULL"} {
  error "spare case: $inst_name/$pin_name is open already"
}

# Disconnect it, lifting the don't-touch marks for the edit alone
# odb refuses to disconnect a pin of a don't-touch instance or net, and the marks are set again so
# that the copy differs from the database in this pin only.
set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch [lindex $marks 0]
$net setDoNotTouch [lindex $marks 1]
puts "spare case: $inst_name/$pin_name taken off [$net getName]"

write_db $::env(SPARE_CASE_DB)
puts "spare case: wrote $::env(SPARE_CASE_DB)"
