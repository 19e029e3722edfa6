# Bad input for the clock tree measurement: a copy of release 1.2's
# database in which one spare flop's clock pin is moved off its tie net
# onto a net that nothing drives. The measurement must stop on it, since
# only clock pins that a tie cell holds low are left out.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_input3_0_sdfxtp_0]
if {$inst eq "NULL"} {
  error "no spare flop spare_input3_0_sdfxtp_0 in $::env(CHECK_DB)"
}
$inst setDoNotTouch 0
set iterm [$inst findITerm CLK]
$iterm disconnect
$iterm connect [odb::dbNet_create $block fault_floating_clock]
write_db $::env(FAULT_DB)
puts "moved [$inst getName]/CLK to fault_floating_clock in $::env(FAULT_DB)"
