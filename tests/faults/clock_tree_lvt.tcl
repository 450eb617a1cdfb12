# ----------------------------------------------------------------------------
# clock_tree_lvt.tcl  Deliberate test bug, half the clk tree on LVT
# ----------------------------------------------------------------------------

# The branch of the clk tree that holds nearest half of its sinks takes
# LVT buffers, inverters and clock gates for its SLVT ones. The LVT twins
# have the same pins, so the routing and its extraction stay valid, and
# that half arrives late enough to take the clock spread of make
# clock-report over its limit.

# The released database, or the one that MDU_FAULT_ODB names
set odb [expr {[info exists ::env(MDU_FAULT_ODB)] ? $::env(MDU_FAULT_ODB) : "build/mdu/final.odb"}]
read_db $odb
set db    [ord::get_db]
set block [ord::get_db_block]

proc tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
}

# Tree cells of clk, parents ahead of children
set order    {}
set children [dict create]
set sinks    [dict create]
set total    0
set pending  [list [list [[$block findBTerm clk] getNet] ""]]
set seen     [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parent
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![tree_cell $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
      incr total
      if {$parent ne ""} {
        dict incr sinks $parent
      }
      continue
    }
    set name [$inst getName]
    lappend order $inst
    dict set children $name {}
    dict set sinks $name 0
    if {$parent ne ""} {
      dict lappend children $parent $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $name]
      }
    }
  }
}

# Sinks below each tree cell
foreach inst [lreverse $order] {
  set name [$inst getName]
  foreach child [dict get $children $name] {
    dict incr sinks $name [dict get $sinks [$child getName]]
  }
}

# Branch nearest half
set branch NULL
set best   ""
foreach inst $order {
  set gap [expr {abs([dict get $sinks [$inst getName]] - $total / 2.0)}]
  if {$best eq "" || $gap < $best} {
    set branch $inst
    set best   $gap
  }
}
if {$branch eq "NULL"} {
  puts "clock_tree_lvt: no clock tree below clk"
  exit 1
}

# Swap
set swapped 0
set pending [list $branch]
while {[llength $pending]} {
  set inst    [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend pending {*}[dict get $children [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master]} continue
  set twin [$db findMaster [regsub {_SL$} $master _L]]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    puts "clock_tree_lvt: $master of [$inst getName] has no LVT twin"
    exit 1
  }
  incr swapped
}
puts "clock_tree_lvt: $swapped cells below [$branch getName], with [dict get $sinks [$branch getName]] of $total sinks, swapped to LVT"

# The database is written beside and renamed, so that a copy sharing
# the file with another build leaves that build as it was.
write_db $odb.fault
file rename -force $odb.fault $odb
