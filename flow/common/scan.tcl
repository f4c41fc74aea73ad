# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================
# The platform's scan flop SDFH has the pins of DFFHQN plus SE and SI, and the
# same inverting QN, so a chain inverts at every stage.

proc scan_master_for {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    return SDFLx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin in place, with SE on the scan
# enable port. SI stays open until the chains are stitched.
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_master_for [$master getName]]
    if {$twin eq ""} continue
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} { error "no master $twin" }

    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation $x $y
    $scan setOrient $orient
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
  return $count
}

# Scan flops clocked by one clock, by name
proc scan_flops_of_clock {clock} {
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  lsort $names
}

# Orders the flops in a serpentine over horizontal bands of the core, so that
# neighbours in a chain are neighbours in the layout, and cuts the order into
# chains of equal length. A band is ten rows tall: in taller bands the chain
# zigzags up and down between flops sorted by x alone, and the scan wires
# alone took a third of the slice's wire length.
proc scan_order {names chains} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [expr {max(2 * $chains, ([$core yMax] - [$core yMin]) / (10 * $row_height))}]
  set band_height [expr {max(1, ([$core yMax] - [$core yMin]) / $bands)}]
  set keyed {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, max(0, ($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $name]
  }
  # The last sort decides: bands first, then the position along each band.
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set per_chain [expr {int(ceil([llength $ordered] / double($chains)))}]
  set result {}
  for {set i 0} {$i < $chains} {incr i} {
    lappend result [lrange $ordered [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
  }
  return $result
}

# Disconnects a scan output port from the tie cell that the RTL gave it.
proc scan_free_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $driver
      } else {
        error "$port is driven by [$driver getName], not by a tie cell"
      }
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Stitches chains: scan input port, SI to QN flop after flop, scan output port.
proc scan_stitch {chains in_ports out_ports} {
  set block [ord::get_db_block]
  foreach chain $chains in_port $in_ports out_port $out_ports {
    set previous [port_net $in_port]
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan_qn]
        $qn connect $previous
      }
    }
    scan_free_output $out_port
    # A net that already leaves by a port gets a buffer, so that no net
    # drives two ports.
    if {[llength [$previous getBTerms]] > 0} {
      set tag [string map {[ _ ] {}} $out_port]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${tag}_scan_buffer]
      $buffer setLocation {*}[[$block findInst $name] getLocation]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${tag}_scan_net]
      [$buffer findITerm Y] connect $previous
    }
    [$block findBTerm $out_port] connect $previous
    puts "scan: chain $in_port -> $out_port, [llength $chain] flops"
  }
}
