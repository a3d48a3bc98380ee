# ----------------------------------------------------------------------
# moved_clock_buffer.tcl
# Routed design with one clock buffer moved
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
read_db $::env(CASE_IN)

# The first buffer by name that drives a clock net moves four sites east.
# Its wires are left as they were, so the copy is for the comparison only.
set block  [ord::get_db_block]
set site   [[lindex [$block getRows] 0] getSite]
set is_buffer [dict create]
foreach cell [get_lib_cells */*] {
  dict set is_buffer [get_name $cell] [get_property $cell is_buffer]
}

set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $is_buffer $master] || ![dict get $is_buffer $master]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] == 0} {
  error "no buffer drives a clock net"
}
set chosen [$block findInst [lindex [lsort $buffers] 0]]

lassign [$chosen getLocation] x y
$chosen setLocation [expr {$x + 4 * [$site getWidth]}] $y
puts "moved clock buffer: [$chosen getName] [[$chosen getMaster] getName] on [[[$chosen getFirstOutput] getNet] getName]"

write_db $::env(CASE_OUT)
