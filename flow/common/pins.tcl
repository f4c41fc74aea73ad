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

# Whether an instance drives a clock, as a clock gate does
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Puts a buffer between each input port and its loads where the port meets
# any cell other than a register, so that no port drives logic directly.
# The buffers are kept from later repairs, which would take them out again.
proc buffer_logic_inputs {master skip} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [drives_clock $inst]} { set logic 1 }
    }
    if {!$logic} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $cell ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port_net]
    foreach iterm $loads { $iterm connect $inner }
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { $pin connect $net }
      if {[$pin isOutputSignal]} { $pin connect $inner }
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr count
  }
  puts "pins: $count input ports buffered"
}
