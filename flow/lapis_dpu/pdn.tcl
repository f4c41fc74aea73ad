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
# obstructions, and M8 and M9 pass over it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# A wider cut pitch than the default, which breaks the spacing rule of V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Slices and chirp table -------------------------------------------------
# Each slice's M6 straps are its supply pins; the M7 straps that cross them
# take vias down, at a cut pitch that keeps the spacing rule of V6. The
# chirp table's M4 rails take M5 straps, and M6 straps join those to M7.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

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
# either side. The points go to bumps.toml, as the sign-off configuration's
# power sources.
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
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  for {set x $first} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) > $pad / 2} continue
        foreach offset {-6 0 6} { lappend points [list $strap [expr {$y + $offset}]] }
      }
    }
  }
  return $points
}

set bump_file [open [file join $build_dir bumps.toml] w]
puts $bump_file "\[power\]"
foreach {net_name first} {VDD 25.0 VSS 50.0} {
  set points [bump_sources $net_name $first 50.0 16.0]
  puts "pdn: $net_name fed at [llength $points] points on M9"
  set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $bump_file "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
}
close $bump_file
