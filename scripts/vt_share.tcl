# ----------------------------------------------------------------------------
# vt_share.tcl  Threshold voltage mix of the placed cells
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/vt_share.tcl with MDU_VT_ODB naming the
# database. Fails when SLVT cells exceed MDU_SLVT_MAX percent of the
# logic cells (macros, taps, fill and decaps aside).

read_db $::env(MDU_VT_ODB)

set counts [dict create LVT 0 SLVT 0 RVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_L$}  { dict incr counts LVT }
    {_R$}  { dict incr counts RVT }
  }
}

set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
puts [format "vt_share: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d, limit %s%%" \
  $total [dict get $counts LVT] [dict get $counts SLVT] $share [dict get $counts RVT] $::env(MDU_SLVT_MAX)]
if {$share > $::env(MDU_SLVT_MAX)} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
