# ============================================================================
# pdn.tcl : lapis_dpu power grid and bump map
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------
# Rails on M1 and M2 along the rows, M7 straps over the whole die, and M8 and
# M9 straps that stand for the SoC's power layers. The spine's M2 to M6 are
# left to its signals: the rails take via stacks straight up to M7. The M9
# straps repeat every 6.4 um, so that at least two of each rail lie under
# each 16 um bump pad. pdngen keeps M1 to M7 out of the keep-out's
# obstructions, and M8 and M9 pass over it. M8 and M9 are 2.0 um wide with
# 1.2 um between them: each slice draws its 143 mW from the top's grid, and
# with 1.6 um straps the drop at the slices' centres was 3.65% (run TF14).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# A wider cut pitch than the default, which breaks the spacing rule of V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Slices and chirp table -------------------------------------------------
# Each slice's M6 straps are its supply pins. M7 carries no signal over the
# slices, so there it has straps of its own every 1.08 um per rail, eight
# times the density of the core grid's, which cross every M6 pin with vias
# down at a cut pitch that keeps the spacing rule of V6. The slice's current
# enters its M6 pins, and with the core grid's M7 alone the drop in the M6
# and M7 between the crossings made most of the slices' 3.65% (run TF14).
# The chirp table's M4 rails take M5 straps, and M6 straps join those to M7.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.54
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---- Bump map ---------------------------------------------------------------
# The SoC's bumps: VDD at (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j),
# 16 um pads, used where the pad lies wholly on the die. Each bump feeds the
# M9 straps of its rail under its pad, at the pad's centre line and 6 um
# either side. The points go to lapis_dpu.bumps.toml, the sign-off
# configuration's power sources, which make top-bumps copies into signoff/.
proc bump_sources {net_name first pitch pad} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  # A feed point must lie on its strap, which ends short of the die edge.
  set points {}
  for {set x $first} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      foreach strap [lsort -unique $straps] {
        lassign $strap centre bottom top
        if {abs($centre - $x) > $pad / 2} continue
        foreach offset {-6 0 6} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [list $centre $point_y]
        }
      }
    }
  }
  return [lsort -unique $points]
}

set die [$block getDieArea]
set bump_file [open [file join $build_dir $design.bumps.toml] w]
puts $bump_file "# Generated by flow/lapis_dpu/pdn.tcl from the floorplan (make top-bumps), do not edit"
puts $bump_file [format "# Die %.3f x %.3f um, M9 feed points under each bump pad" \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $bump_file "\[power\]"
foreach {net_name first} {VDD 25.0 VSS 50.0} {
  set points [bump_sources $net_name $first 50.0 16.0]
  puts "pdn: $net_name fed at [llength $points] points on M9"
  set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $bump_file "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
}
close $bump_file
