# ============================================================================
# pins.tcl : pin placement by group
# ============================================================================

# Ports of one bus or name pattern, in bit order
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 [lsort -unique $found]]] { lindex $entry 2 }
}

# Places ports side by side along a horizontal edge, from x (um) eastwards at
# the given pitch, and returns the x after the last one.
proc place_pin_row {ports y x pitch layer} {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# The same along a vertical edge, from y (um) northwards
proc place_pin_column {ports x y pitch layer} {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}
