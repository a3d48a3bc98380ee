# ----------------------------------------------------------------------
# many_moved.tcl
# Routed design with over 3% of its instances moved or added
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

# ------------------------------ moved ---------------------------------

# Every 25th standard cell by name that touches no clock net moves one
# site east, and 100 unconnected buffers are added. The clock network
# stays as it is, so the count is the one thing that fails.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend cells [$inst getName]
  }
}

set moved 0
set index 0
foreach name [lsort $cells] {
  if {[incr index] % 25} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  incr moved
}

# ------------------------------ added ---------------------------------

set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set core   [$block getCoreArea]
for {set added 0} {$added < 100} {incr added} {
  set inst [odb::dbInst_create $block $buffer many_moved_added_$added]
  $inst setLocation [expr {[$core xMin] + $added * 10 * [$site getWidth]}] [$core yMin]
  $inst setPlacementStatus PLACED
}

puts "moved $moved of [llength $cells] cells off the clock network, added $added buffers"

write_db $::env(CASE_OUT)
