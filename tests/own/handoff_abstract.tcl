# ============================================================================
# handoff_abstract.tcl : a level's abstract against its routed DEF
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set views   $::env(HANDOFF_VIEWS)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set results [open [file join $out_dir abstract_$level.txt] w]

proc judge {passed key text} {
  global results
  puts $results [format "%-6s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $key $text]
  flush $results
}

# ---- Abstracts and layout ---------------------------------------------------
# The kit's views, the abstracts of the blocks that the level places, and the
# level's own abstract, then the level's routed DEF beside them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(SRAM_LEFS)] { read_lef $lef }
foreach block $::env(HANDOFF_BLOCKS) { read_lef [file join $views $block $block.lef] }
read_lef [file join $views $level $level.lef]
read_def $::env(HANDOFF_DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "abstract: no macro $level in [file join $views $level $level.lef]" }
set die [$block getDieArea]
set x0  [$die xMin]
set y0  [$die yMin]

# ---- Outline ----------------------------------------------------------------
set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_size  [format "%.3f x %.3f" [expr {[$die dx] * $um}] [expr {[$die dy] * $um}]]
set lef_size  [format "%.3f x %.3f" [expr {[$master getWidth] * $um}] [expr {[$master getHeight] * $um}]]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] outline.$level \
  "abstract $lef_size um, routed die $die_size um"

# ---- Pins -------------------------------------------------------------------
# Rectangles as {layer x0 y0 x1 y1} from the die's corner; vias are left out,
# since the DEF's pins hold none.
proc rectangles {boxes dx dy} {
  set found {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend found [list [$layer getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

set checked 0
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  set routed {}
  foreach bpin [$bterm getBPins] { lappend routed {*}[rectangles [$bpin getBoxes] $x0 $y0] }
  set abstract {}
  foreach mpin [$mterm getMPins] { lappend abstract {*}[rectangles [$mpin getGeometry] 0 0] }
  if {[$bterm getIoType] ne [$mterm getIoType]} { lappend faults "$name [$mterm getIoType] against [$bterm getIoType]" }
  if {[lsort $routed] ne [lsort $abstract]} { lappend faults "$name shapes differ" }
  incr checked
}

# The abstract may add supply pins that the DEF leaves to its special nets.
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$block findBTerm $name] ne "NULL"} continue
  if {[$mterm getSigType] in {POWER GROUND} && [llength [$mterm getMPins]]} {
    lappend supplies $name
  } else {
    lappend faults "$name only in the abstract"
  }
}
judge [expr {$checked > 0 && ![llength $faults]}] pins.$level \
  "$checked routed pins matched by layer and shape, supply pins of the abstract alone {[lsort $supplies]}, [llength $faults] faults {[join [lrange $faults 0 4] {, }]}"

set signs [lsort -unique [lmap mterm [$master getMTerms] { $mterm getSigType }]]
judge [expr {"POWER" in $signs && "GROUND" in $signs}] supplies.$level "pin types [join $signs {, }]"

# ---- Obstructions -----------------------------------------------------------
set layers [lsort -unique [lmap box [$master getObstructions] {
  expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}
}]]
judge [expr {[llength $layers] > 0}] obstructions.$level "on [join $layers {, }]"

# ---- Keep-out ---------------------------------------------------------------
proc overlap {first second} {
  lassign $first a1 b1 c1 d1
  lassign $second a2 b2 c2 d2
  expr {$a1 < $c2 && $a2 < $c1 && $b1 < $d2 && $b2 < $d1}
}

# Area of the box {x1 y1 x2 y2} that none of the boxes covers
proc uncovered_area {box boxes} {
  lassign $box x1 y1 x2 y2
  set edges [list $x1 $x2]
  foreach other $boxes {
    foreach x [list [lindex $other 0] [lindex $other 2]] {
      if {$x > $x1 && $x < $x2} { lappend edges $x }
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach other $boxes {
      lassign $other a b c d
      if {$a <= $left && $c >= $right && $d > $y1 && $b < $y2} { lappend spans [list $b $d] }
    }
    set y $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span b d
      if {$b > $y} { set area [expr {$area + ($b - $y) * ($right - $left)}] }
      set y [expr {max($y, $d)}]
    }
    if {$y < $y2} { set area [expr {$area + ($y2 - $y) * ($right - $left)}] }
  }
  return $area
}

proc um_box {box} {
  format "(%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap value $box { expr {$value * $::um} }]
}

# Only for the level that the SoC places, which puts its monitor into the
# keep-out and feeds the straps of the grid's top layer from its bumps
set soc_level [expr {[info exists ::env(HANDOFF_SOC)] && $::env(HANDOFF_SOC)}]
set tech      [ord::get_db_tech]
set outline   [list 0 0 [$master getWidth] [$master getHeight]]
set blocked   [dict create]
foreach shape [rectangles [$master getObstructions] 0 0] {
  dict lappend blocked [lindex $shape 0] [lrange $shape 1 end]
}

if {$soc_level} {
  # A keep-out of the routed DEF is a placement blockage with routing
  # blockages on the same rectangle.
  set keepouts {}
  set closed {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set keepout [list [expr {[$area xMin] - $x0}] [expr {[$area yMin] - $y0}] \
      [expr {[$area xMax] - $x0}] [expr {[$area yMax] - $y0}]]
    set layers [lmap shape [rectangles [lmap obstruction [$block getObstructions] { $obstruction getBBox }] $x0 $y0] {
      expr {[lrange $shape 1 end] eq $keepout ? [lindex $shape 0] : [continue]}
    }]
    if {[llength $layers]} {
      lappend keepouts $keepout
      lappend closed {*}$layers
    }
  }
  set closed [lsort -unique $closed]

  # The abstract must obstruct none of the keep-out on its layers or on the
  # cell layers, and the rest of the outline on its layers.
  set cell_layers [lmap name [dict keys $blocked] {
    expr {[[$tech findLayer $name] getType] in {IMPLANT MASTERSLICE} ? $name : [continue]}
  }]
  set covering {}
  set open {}
  foreach layer [concat $closed $cell_layers] {
    set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
    foreach box $boxes {
      foreach keepout $keepouts {
        if {[overlap $box $keepout]} { lappend covering $layer }
      }
    }
    if {$layer in $closed && [uncovered_area $outline [concat $boxes $keepouts]] > 0} { lappend open $layer }
  }
  set covering [lsort -unique $covering]
  judge [expr {[llength $keepouts] > 0 && ![llength $covering] && ![llength $open]}] keepout.$level \
    "[llength $keepouts] keep-out [join [lmap keepout $keepouts { um_box $keepout }] {, }] closed on {$closed}\
     in the DEF, abstract obstructs it on {$covering}, leaves {$open} open beside it"
}

# ---- Supply pins ------------------------------------------------------------
# Each supply net's pin holds exactly its straps on the top layer of the
# routed grid, and that layer is obstructed everywhere else.
if {$soc_level} {
  set straps [dict create]
  set supply_nets {}
  set strap_level 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend supply_nets $net
    foreach swire [$net getSWires] {
      set wires [lmap box [$swire getWires] { expr {[$box isVia] ? [continue] : $box} }]
      foreach shape [rectangles $wires $x0 $y0] {
        dict lappend straps [list [$net getName] [lindex $shape 0]] [lrange $shape 1 end]
        set strap_level [expr {max($strap_level, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
      }
    }
  }
  set strap_layer [expr {$strap_level ? [[$tech findRoutingLayer $strap_level] getName] : "none"}]

  set faults {}
  set counts {}
  set pin_shapes {}
  foreach net $supply_nets {
    set name  [$net getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "$name has no pin"
      continue
    }
    if {[$mterm getSigType] ne [$net getSigType] || [$mterm getIoType] ne "INOUT"} {
      lappend faults "$name pin is [$mterm getSigType] [$mterm getIoType]"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] { lappend shapes {*}[rectangles [$mpin getGeometry] 0 0] }
    set on_layer [lmap shape $shapes { expr {[lindex $shape 0] eq $strap_layer ? [lrange $shape 1 end] : [continue]} }]
    set routed [expr {[dict exists $straps [list $name $strap_layer]] ? [dict get $straps [list $name $strap_layer]] : {}}]
    if {![llength $on_layer] || [lsort $on_layer] ne [lsort $routed] || [llength $on_layer] != [llength $shapes]} {
      lappend faults "$name pin has [llength $shapes] shapes, [llength $on_layer] on $strap_layer, against [llength $routed] straps"
    }
    lappend counts "$name [$net getSigType] [llength $on_layer]"
    lappend pin_shapes {*}$on_layer
  }
  set signs [lsort -unique [lmap net $supply_nets { $net getSigType }]]
  if {$signs ne {GROUND POWER}} { lappend faults "supply nets of types {$signs}" }

  set boxes [expr {[dict exists $blocked $strap_layer] ? [dict get $blocked $strap_layer] : {}}]
  set over_pins 0
  foreach box $boxes {
    foreach pin $pin_shapes {
      if {[overlap $box $pin]} { incr over_pins }
    }
  }
  if {$over_pins} { lappend faults "$over_pins obstructions over the pins" }
  if {[uncovered_area $outline [concat $boxes $pin_shapes]] > 0} { lappend faults "$strap_layer open beside the pins" }
  judge [expr {[llength $pin_shapes] > 0 && ![llength $faults]}] supply_pins.$level \
    "pins on $strap_layer {[join $counts {, }]}, [llength $boxes] obstructions beside them,\
     [llength $faults] faults {[join $faults {, }]}"
}

puts $results "HANDOFF-ABSTRACT DONE $level"
close $results
