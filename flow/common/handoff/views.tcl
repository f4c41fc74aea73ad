# ============================================================================
# views.tcl : abstract and timing view of a routed level
# ============================================================================
# Run once per corner (VIEW_CORNER) for the level in LEVEL. The level's
# setup must then load that corner alone, since with several corners loaded
# every view gets the slow corner's clock-to-output.

source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

if {[llength $corners] != 1} {
  error "views: $design loaded corners {$corners}; one corner per session is needed"
}
set corner [lindex $corners 0]
read_db [file join $build_dir final.odb]

# The views are written without port drivers: the timing model would count
# the driver of the clock port into every arc.
set in [open [file join $level_dir func.sdc]]
set text [read $in]
close $in
set views_sdc [file join $build_dir views_func.sdc]
set out [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef [file join $build_dir final_$corner.spef]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]

# ---- Abstract ---------------------------------------------------------------
set lef_file [file join $build_dir $design.lef]
if {$corner eq "SS" && $design ne "lapis_dpu"} {
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# ---- Abstract of the top ----------------------------------------------------
# The SoC places the top from its abstract. write_abstract_lef closes every
# layer in use over the whole outline, so the OBS section that it writes is
# cut again here: the keep-out is left open for the SoC's monitor, and the
# pin layer is obstructed only between the supply pins.

# Pieces of the box {x1 y1 x2 y2} that no hole covers. The box is cut into
# columns at the holes' edges, where neighbouring columns with the same free
# spans are joined, and again into rows; the cut with fewer pieces is kept.
proc boxes_outside {box holes} {
  set swap {1 0 3 2}
  foreach turn {0 1} {
    if {$turn} {
      set box   [lmap i $swap { lindex $box $i }]
      set holes [lmap hole $holes { lmap i $swap { lindex $hole $i } }]
    }
    lassign $box x1 y1 x2 y2
    set edges [list $x1 $x2]
    foreach hole $holes {
      lassign $hole a b c d
      if {$c <= $x1 || $a >= $x2 || $d <= $y1 || $b >= $y2} continue
      lappend edges [expr {max($a, $x1)}] [expr {min($c, $x2)}]
    }
    set edges [lsort -integer -unique $edges]

    set pieces {}
    set open [dict create]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set covered {}
      foreach hole $holes {
        lassign $hole a b c d
        if {$a <= $left && $c >= $right && $d > $y1 && $b < $y2} { lappend covered [list $b $d] }
      }
      set spans {}
      set y $y1
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span b d
        if {$b > $y} { lappend spans [list $y $b] }
        set y [expr {max($y, $d)}]
      }
      if {$y < $y2} { lappend spans [list $y $y2] }
      set next [dict create]
      foreach span $spans {
        if {[dict exists $open $span]} {
          set index [dict get $open $span]
          lset pieces $index 2 $right
        } else {
          set index [llength $pieces]
          lassign $span b d
          lappend pieces [list $left $b $right $d]
        }
        dict set next $span $index
      }
      set open $next
    }

    if {$turn} {
      set pieces [lmap piece $pieces { lmap i $swap { lindex $piece $i } }]
      if {[llength $pieces] < [llength $best]} { set best $pieces }
    } else {
      set best $pieces
    }
  }
  return $best
}

proc lef_um {value} {
  set um [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  regsub {\.?0+$} [format %.3f $um] {} text
  return $text
}

if {$corner eq "SS" && $design eq "lapis_dpu"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # Supply pins
  # The SoC's bumps land on the straps of the grid's top layer (M9), so those
  # straps become the VDD and VSS pins. The M8 straps are joined to them
  # inside the top and stay under the obstruction, like every other layer.
  set supply_nets [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}
  }]
  set straps [dict create]
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict lappend straps [[$box getTechLayer] getRoutingLevel] \
          [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_layer [[ord::get_db_tech] findRoutingLayer [tcl::mathfunc::max {*}[dict keys $straps]]]

  set pin_boxes {}
  foreach net $supply_nets {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach strap [dict get $straps [$pin_layer getRoutingLevel]] {
      lassign $strap owner x1 y1 x2 y2
      if {$owner ne $net} continue
      odb::dbBox_create $bpin $pin_layer $x1 $y1 $x2 $y2
      lappend pin_boxes [list [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] \
        [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]]
    }
    $bpin setPlacementStatus FIRM
    puts "views: [$net getName] pin with [llength [$bpin getBoxes]] shapes on [$pin_layer getName]"
  }

  write_abstract_lef -bloat_occupied_layers $lef_file

  # Keep-out
  # A keep-out is a hard placement blockage with routing obstructions on the
  # same rectangle. It is left open on those layers and on the cell layers.
  set keepout_holes [dict create]
  set cell_holes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box  [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set hole [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    set closed 0
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] ne $rect} continue
      dict lappend keepout_holes [[$obox getTechLayer] getName] $hole
      set closed 1
    }
    if {$closed} { lappend cell_holes $hole }
  }
  if {![llength $cell_holes]} { error "views: $design has no keep-out" }
  puts "views: keep-out [lmap value [lindex $cell_holes 0] { expr {$value / double($dbu)} }] um open on\
    [lsort -unique [dict keys $keepout_holes]] and the cell layers"

  # Obstructions
  set in [open $lef_file]
  set lines [split [read $in] \n]
  close $in
  set written {}
  set inside 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set inside 1
      set obstructions [dict create]
      lappend written $line
    } elseif {!$inside} {
      lappend written $line
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer_name]} {
      dict set obstructions $layer_name {}
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer_name [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    } elseif {$line eq "  END"} {
      dict for {layer_name boxes} $obstructions {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq $pin_layer} {
          set holes $pin_boxes
        } elseif {[dict exists $keepout_holes $layer_name]} {
          set holes [dict get $keepout_holes $layer_name]
        } elseif {[$layer getType] in {IMPLANT MASTERSLICE}} {
          set holes $cell_holes
        } else {
          set holes {}
        }
        lappend written "    LAYER $layer_name ;"
        foreach box $boxes {
          foreach piece [boxes_outside $box $holes] {
            lappend written "     RECT  [join [lmap value $piece { lef_um $value }]] ;"
          }
        }
      }
      lappend written $line
      set inside 0
    } else {
      error "views: unexpected line in the abstract's OBS: $line"
    }
  }

  set out [open $lef_file w]
  puts -nonewline $out [join $written \n]
  close $out
}
