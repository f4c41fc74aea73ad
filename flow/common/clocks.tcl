# ============================================================================
# clocks.tcl : memory clock pins moved onto the register tree
# ============================================================================

# Disconnects the clock pins of every macro and returns them as a list of
# {instance pin net}, the net being the one that the pin had.
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [string match {*\[*} $pin_name]} continue
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      lappend detached [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
  puts "clocks: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

# Clock pins of the registers on each net, as a dict of net name to
# {instance pin} pairs, taken before the tree replaces those nets.
proc register_clock_pins_by_net {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      dict lappend found [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Rising clock arrival at a pin at one corner, midway between early and late
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Input net of a one-input cell of the tree, and the cell that drives it
proc tree_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A placed buffer between two nets
proc clock_buffer {master name inst input_net output_net} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input_net }
    if {[$pin isOutputSignal]} { $pin connect $output_net }
  }
  return $buffer
}

proc move_input {buffer net beside} {
  $buffer setLocation {*}[$beside getLocation]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $net }
  }
}

# Gives each detached macro clock pin two buffers of its own. A strong one
# stands beside the leaf buffer nearest to the pin, among those that clock
# the registers of the pin's former net, and drives the wire to the pin. The
# far banks' pins lie up to 150 um from the nearest row, and that wire alone
# takes some 100 ps, so a small tap buffer feeds the strong one from a level
# of the tree above that leaf: the lowest at which the memory is clocked no
# later than the registers' mean arrival plus slack. The tap buffer stands
# beside the driver of the net it taps, so the tree itself gains one small
# pin on that net and no wire.
proc attach_macro_clocks {detached registers_of tap_master drive_master corner slack} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tap_cell [[ord::get_db] findMaster $tap_master]
  set drive_cell [[ord::get_db] findMaster $drive_master]
  set target [expr {[mean_clock_arrival clk $corner] + $slack}]
  set count 0
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    if {![dict exists $registers_of $net_name]} {
      error "clocks: no register shares $net_name with $inst_name/$pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]

    # Nearest leaf buffer of that branch
    set leaf ""
    set best 1e18
    foreach register [dict get $registers_of $net_name] {
      lassign $register register_name register_pin
      set net [[[$block findInst $register_name] findITerm $register_pin] getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set distance [expr {abs([[$driver getBBox] xCenter] - $x) + abs([[$driver getBBox] yCenter] - $y)}]
      if {$distance < $best} {
        set best $distance
        set leaf $driver
      }
    }
    if {$leaf eq ""} { error "clocks: no leaf buffer found for $inst_name/$pin_name" }

    set memory_net [odb::dbNet_create $block memory_clock_$count]
    set link_net   [odb::dbNet_create $block memory_clock_link_$count]
    $memory_net setSigType CLOCK
    $link_net setSigType CLOCK
    set feed [tree_input_net $leaf]
    set drive [clock_buffer $drive_cell memory_clock_drive_$count $leaf $link_net $memory_net]
    set tap [clock_buffer $tap_cell memory_clock_tap_$count [net_driver $feed] $feed $link_net]
    $iterm connect $memory_net
    set pin [get_pins "$inst_name/$pin_name"]

    # Up the tree until the memory is on time
    set level 0
    while {1} {
      estimate_parasitics -placement
      set arrival [clock_arrival_at $pin $corner]
      if {$arrival <= $target} break
      set upper [net_driver $feed]
      set above [tree_input_net $upper]
      if {$above eq "NULL" || [net_driver $above] eq "NULL"} break
      set feed $above
      move_input $tap $feed [net_driver $feed]
      incr level
    }
    puts [format "clocks: %s/%s from %s, %d levels over %s, %.1f um away, %.1f ps (target %.1f)" \
      $inst_name $pin_name [$feed getName] $level [$leaf getName] \
      [expr {$best / double($dbu)}] $arrival $target]
    incr count
  }
}
