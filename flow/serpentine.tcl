# ==============================================================================
# serpentine.tcl : scan order through bands of rows
# ==============================================================================

# Orders units (lists that hold an x and a y in um at the given indices) through
# bands of rows of the given height, from south to north, west to east in the
# first band and turning at each band's end. Units of equal x keep their order.
proc serpentine {units x_index y_index band_height} {
  set ordered {}
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit $y_index] / $band_height)}] $unit
  }
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index $x_index [dict get $bands $band]]
    if {$turn} { set row [lreverse $row] }
    lappend ordered {*}$row
    set turn [expr {!$turn}]
  }
  return $ordered
}
