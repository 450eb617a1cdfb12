# ----------------------------------------------------------------------------
# floorplan_picture.tcl  Box list of a placed mdu for its picture
# ----------------------------------------------------------------------------

# Usage, from the project's root:
#   MDU_PICTURE_ODB=build/flow/results/asap7/mdu/f13/3_place.odb \
#   MDU_PICTURE_BOXES=build/picture/floorplan_boxes.txt \
#   openroad -no_init -no_splash -threads 1 -exit scripts/floorplan_picture.tcl
# then scripts/floorplan_picture.py draws the list. The database is only read.

read_db $::env(MDU_PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(MDU_PICTURE_BOXES) w]

proc box {rect} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

# ============================================================================
# Outline, keep-out and macros
# ============================================================================

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts $out "blockage [box [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [lindex [split [$inst getName] .] 0] [box [$inst getBBox]]"
  }
}

# ============================================================================
# Standard cells
# ============================================================================

# Synthesis flattened the design, so only flops, clock gates and ties kept
# a hierarchical name. Its own cells (_123_) get "-" and the cells the flow
# added (buffers) and the top level's flops get "top". Every cell has a
# number, so that the nets below can tie it to its neighbors.
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [$inst getName]
  if {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  } elseif {[string match _* $name]} {
    set unit -
  } else {
    set unit top
  }
  set number($inst) $index
  puts $out "cell $index $unit [box [$inst getBBox]]"
  incr index
}

# Signal nets of up to 12 cells. Wider nets (reset, scan enable, stall)
# would join every unit into one.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 12} continue
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists number($inst)]} {
      lappend members $number($inst)
    }
  }
  if {[llength $members] > 1} {
    puts $out "net [lsort -unique -integer $members]"
  }
}

# ============================================================================
# ECO cells
# ============================================================================

# Given the list of the cells that an ECO started from (name, master and
# place, as eco/edit.tcl writes it), the cells that the ECO added and the
# places of those that it removed are listed too, for the picture to mark.
if {[info exists ::env(MDU_PICTURE_BASE_CELLS)] && $::env(MDU_PICTURE_BASE_CELLS) ne ""} {
  set base [dict create]
  set file [open $::env(MDU_PICTURE_BASE_CELLS)]
  while {[gets $file line] >= 0} {
    if {[llength $line] < 10} {
      error "floorplan_picture: unparsed line in $::env(MDU_PICTURE_BASE_CELLS): $line"
    }
    dict set base [lindex $line 0] $line
  }
  close $file
  set added 0
  set kept  [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set kept $name 1
    if {[$inst getMaster] ne "NULL" && [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![dict exists $base $name]} {
      puts $out "eco_added [box [$inst getBBox]]"
      incr added
    }
  }
  set removed 0
  dict for {name line} $base {
    if {[dict exists $kept $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [lindex $line 1]]} continue
    lassign [lrange $line 6 9] x0 y0 x1 y1
    puts $out [format "eco_removed %.3f %.3f %.3f %.3f" \
      [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
    incr removed
  }
  puts "floorplan_picture: $added cells added and $removed removed against $::env(MDU_PICTURE_BASE_CELLS)"
}

close $out
puts "floorplan_picture: $index cells to $::env(MDU_PICTURE_BOXES)"
