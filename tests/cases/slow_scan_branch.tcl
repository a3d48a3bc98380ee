# ----------------------------------------------------------------------
# slow_scan_branch.tcl
# Routed design with one scan_en leaf behind delay cells
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_IN)

# ------------------------------ leaf ----------------------------------

# The leaf net of the scan_en tree with the most scan enable pins, the
# first by name among equals
set block [ord::get_db_block]
set frontier [list [[$block findBTerm scan_en] getNet]]
set leaves {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      } else {
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins] && [llength $pins] == [llength [$net getITerms]] - 1} {
      lappend leaves [list [$net getName] [llength $pins] $pins]
    }
  }
  set frontier $next
}
lassign [lindex [lsort -integer -decreasing -index 1 [lsort -index 0 $leaves]] 0] leaf count pins
puts "slow branch: $leaf with [llength $pins] scan enable pins"

# ------------------------------ delay chain ---------------------------

# 64 delay cells of about 0.6 ns each at the slow corner take more than
# the branch's 26 ns of setup slack against the tester clock. At the fast
# corner, at about 0.25 ns each, they leave it positive.
set loads [get_pins $pins]
for {set stage 0} {$stage < 64} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
    -buffer_name slow_branch_delay -net_name slow_branch_enable
}

write_db $::env(CASE_OUT)
