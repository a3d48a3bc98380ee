# ----------------------------------------------------------------------
# inverted_gate.tcl
# Netlist copy with one port buffer made an inverter
# ----------------------------------------------------------------------

lassign $argv netlist_in netlist_out port

set handle [open $netlist_in]
set text [read $handle]
close $handle

# The buffer that drives the port becomes an inverter of the same
# strength. A port driver was chosen because the fault then shows in the
# first cycle after reset, whatever the registers power up as.
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_buf_(\w+))\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell size name pins]} {
    continue
  }
  if {![regexp "\\.X\\(\\s*[regsub -all {[][]} $port {\\\0}]\\s*\\)" $pins]} {
    continue
  }
  set new [regsub {sg13g2_buf_\w+} $statement sg13g2_inv_$size]
  set new [regsub {\.X\(} $new .Y(]
  set start [string first $statement $text]
  set text [string replace $text $start [expr {$start + [string length $statement] - 1}] $new]
  set handle [open $netlist_out w]
  puts -nonewline $handle $text
  close $handle
  puts "inverted gate: $cell $name before $port made sg13g2_inv_$size"
  exit 0
}

puts stderr "inverted gate: no buffer drives $port"
exit 1
