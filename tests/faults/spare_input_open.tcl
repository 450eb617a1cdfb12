# ----------------------------------------------------------------------------
# spare_input_open.tcl  Deliberate test bug, a spare input off its tie
# ----------------------------------------------------------------------------

# The released database, or the one that MDU_FAULT_ODB names
set odb [expr {[info exists ::env(MDU_FAULT_ODB)] ? $::env(MDU_FAULT_ODB) : "build/mdu/final.odb"}]
read_db $odb
set block [ord::get_db_block]

set spare [$block findInst spare_2_4_NAND2_0]
if {$spare eq "NULL"} {
  puts "spare_input_open: spare_2_4_NAND2_0 not found"
  exit 1
}

# dont_touch blocks the edit, so it is lifted for the edit only. Left off,
# the spare count fails beside the tie check.
set pin [$spare findITerm B]
set net [$pin getNet]
$spare setDoNotTouch 0
$net setDoNotTouch 0
puts "spare_input_open: [$spare getName]/B was on [$net getName]"
$pin disconnect
$spare setDoNotTouch 1
$net setDoNotTouch 1

write_db $odb.fault
file rename -force $odb.fault $odb
