# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# SDFH has only QN, as the DFFHQN it replaces, so a chain through it
# inverts at every stage. No ASAP7 scan flop has an asynchronous reset,
# and the RTL uses none. The instance keeps its name for equivalence.

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    continue
  }
  set scan     [$db findMaster SDF${edge}x${size}_$suffix]
  set inst_name [$inst getName]
  set twin     [odb::dbInst_create $block $scan "${inst_name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin"
}
puts "Scan swap: $swapped flops now SDFH or SDFL"
