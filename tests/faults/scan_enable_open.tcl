# ----------------------------------------------------------------------------
# scan_enable_open.tcl  Deliberate test bug, a chain 0 flop off scan_en
# ----------------------------------------------------------------------------

# The flop halfway along chain 0 loses its SE connection. The chain still
# traces from scan_in[0] to scan_out[0], so only the shift simulation of
# make scan-shift can catch it.

# The released database, or the one that MDU_FAULT_ODB names
set odb [expr {[info exists ::env(MDU_FAULT_ODB)] ? $::env(MDU_FAULT_ODB) : "build/mdu/final.odb"}]
read_db $odb
set block [ord::get_db_block]

# Chain 0
set chain   {}
set seen    [dict create]
set pending [list [[$block findBTerm "scan_in\[0\]"] getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend chain $inst
      lappend pending [[$inst findITerm QN] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $chain] < 3} {
  puts "scan_enable_open: chain 0 has [llength $chain] flops"
  exit 1
}

# Open SE
set flop [lindex $chain [expr {[llength $chain] / 2}]]
set pin  [$flop findITerm SE]
puts "scan_enable_open: SE of [$flop getName] (flop [expr {[llength $chain] / 2 + 1}] of [llength $chain]) was on [[$pin getNet] getName]"
$pin disconnect

# The database is written beside and renamed, so that a copy sharing
# the file with another build leaves that build as it was.
write_db $odb.fault
file rename -force $odb.fault $odb
