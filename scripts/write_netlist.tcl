# ----------------------------------------------------------------------
# write_netlist.tcl
# Logic netlist of a routed database
# ----------------------------------------------------------------------

source flow/common.tcl

read_kit
read_db $::env(NETLIST_ODB)

set block [ord::get_db_block]

# Cells without logic
# Fillers and decaps have no signal pin, and an antenna diode only
# loads its net, so all are left out.
set physical [list $::env(ANTENNA_CELL)]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [expr {[llength [$block getInsts]] - $left_out}] instances written, $left_out left out"
