# ----------------------------------------------------------------------------
# cells.tcl  Instance list of the released layout
# ----------------------------------------------------------------------------

read_db $::env(MDU_ECO_BASE_ODB)

set file [open $::env(MDU_ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
