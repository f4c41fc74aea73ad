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

puts $results "HANDOFF-ABSTRACT DONE $level"
close $results
