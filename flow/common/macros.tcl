# ============================================================================
# macros.tcl : macro queries and placement
# ============================================================================

# Instances of one master, in the order of the first index in their names
# (g_bank[3] before g_bank[12]); names without an index sort by name.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    set index 0
    regexp {\[(\d+)\\?\]} $name -> index
    lappend found [list $index $name $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

# DEF orientation names to those of place_macro
proc macro_orient {orient} {
  dict get {N R0 FN MY S R180 FS MX} $orient
}

# Places a macro with its lower left corner at x y (um) and fixes it.
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [macro_orient $orient]
  $inst setPlacementStatus FIRM
}

# Bounding box of an instance in um: {llx lly urx ury}
proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Rounds a length in um down to a multiple of a grid in um.
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
