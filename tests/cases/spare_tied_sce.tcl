# Spare register with its scan enable tied

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Find the register's SCE and the low tie net on its D
lassign [split $::env(SPARE_CASE_PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  error "spare case: no instance $inst_name in $::env(SPARE_DB)"
}
set iterm [$inst findITerm $pin_name]
set data [$inst findITerm D]
if {$iterm eq "NULL" || $data eq "NULL"} {
  error "spare case: $inst_name has no pin $pin_name or D"
}
set tie_net [$data getNet]
if {$tie_net eq "NULL" || ![string match spare_*_low [$tie_net getName]]} {
  error "spare case: D of $inst_name is not on a low tie net"
}

# Move the pin onto the tie net, lifting the don't-touch marks for the edit alone
set old_net [$iterm getNet]
if {$old_net eq "NULL"} {
  error "spare case: $inst_name/$pin_name is open already"
}
set marks [list [$inst isDoNotTouch] [$old_net isDoNotTouch] [$tie_net isDoNotTouch]]
$inst setDoNotTouch 0
$old_net setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $tie_net
$inst setDoNotTouch [lindex $marks 0]
$old_net setDoNotTouch [lindex $marks 1]
$tie_net setDoNotTouch [lindex $marks 2]
puts "spare case: $inst_name/$pin_name moved from [$old_net getName] to [$tie_net getName]"

write_db $::env(SPARE_CASE_DB)
puts "spare case: wrote $::env(SPARE_CASE_DB)"
