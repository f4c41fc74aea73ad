# ============================================================================
# floorplan.tcl : dpu_slice die, banks, pins, taps and grid
# ============================================================================
# The slice's spine edge is its south edge: north copies are placed N and
# south copies MX at the top, so the pins always face the spine.

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $build_dir synth.v]
link_design $design
read_sdc [file join $level_dir func.sdc]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- Scan flops -------------------------------------------------------------
scan_replace_flops scan_en

# ---- Die size ---------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. Cells get 10% for
# the scan enable tree, hold buffers and the clock tree still to come.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth    1.10
set core_need [expr {($macro_area + $growth * $cell_area) / $utilization_target}]

# The top's outline is twice as wide as tall with four slices and three 10 um
# channels across it, and two slices and the spine (S) up it, inside a 2 um
# margin: 4w + 34 = 2 (2h + S + 4), so w = h + S/2 - 6.5.
set spine       88.0
set core_x      1.296
set core_y      1.08
set stretch     [expr {$spine / 2 - 6.5 + 2 * $core_y - 2 * $core_x}]
set core_height [expr {(-$stretch + sqrt($stretch * $stretch + 4 * $core_need)) / 2}]
# Two rows of banks and a band of at least 15 um for the port registers
set core_height [snap_up [expr {max($core_height, 2 * 84.0 + 15.0)}] 0.54]
set core_width  [snap_up [expr {$core_need / $core_height}] 0.432]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.0f um2 at %.0f%%" \
  $macro_area $cell_area [expr {$core_width * $core_height}] [expr {100 * $utilization_target}]]
puts [format "floorplan: slice %.3f x %.3f um (w - h = %.2f, S/2 - 6.5 = %.2f)" \
  $die_width $die_height [expr {$die_width - $die_height}] [expr {$spine / 2 - 6.5}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
  -site $site
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ---- Banks ------------------------------------------------------------------
# Two rows of eight banks along the north edge, away from the spine, split
# four and four around a central column that holds the engine and the map
# stage. Each pair is FN then N, so both banks' pins face one channel. Banks
# 0-7 form the near row, 8-15 the far row, west to east.
set banks  [macros_of fakeram_256x128]
set buffer [macros_of fakeregfile_128x64]
if {[llength $banks] != 16 || [llength $buffer] != 1} {
  error "floorplan: expected 16 banks and 1 buffer, found [llength $banks] and [llength $buffer]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set core_left   $core_x
set core_right  [expr {$die_width - $core_x}]
set core_top    [expr {$die_height - $core_y}]
set middle      [expr {$die_width / 2}]
set column      60.0
set half_width  [expr {$middle - $column / 2 - $core_left}]
set channel     [snap_down [expr {($half_width - 4 * $bank_width) / 2}] 0.048]
if {$channel < 4.0} { error "floorplan: pin channels of $channel um are too narrow" }
puts [format "floorplan: pin channels %.2f um, central column %.2f um" $channel \
  [expr {$die_width - 2 * $core_left - 8 * $bank_width - 4 * $channel}]]

# The banks' clock pins sit at their top corner, so the near row stands
# 1.08 um below the far row, and the router reaches those pins from above.
set row_gap 1.08
set far_y  [expr {$core_top - $bank_height}]
set near_y [expr {$far_y - $bank_height - $row_gap}]
if {$near_y - $core_y < 15.0} { error "floorplan: the band along the spine edge is under 15 um" }
set pair   [expr {2 * $bank_width + $channel}]
set pair_x [list $core_left [expr {$core_left + $pair}] \
                 [expr {$core_right - 2 * $pair}] [expr {$core_right - $pair}]]
foreach row {0 1} y [list $near_y $far_y] {
  foreach x $pair_x k {0 1 2 3} {
    set west [lindex $banks [expr {8 * $row + 2 * $k}]]
    set east [lindex $banks [expr {8 * $row + 2 * $k + 1}]]
    place_macro_at $west $x $y FN
    place_macro_at $east [expr {$x + $bank_width + $channel}] $y N
  }
}

# The ping-pong buffer sits at the head of the central column, beside the
# engine's lanes.
set buffer [lindex $buffer 0]
set buffer_width  [expr {[[$buffer getMaster] getWidth]  / double($dbu)}]
set buffer_height [expr {[[$buffer getMaster] getHeight] / double($dbu)}]
place_macro_at $buffer [expr {$middle - $buffer_width / 2}] [expr {$core_top - $buffer_height}] N

# ---- Pins -------------------------------------------------------------------
# All pins on the spine edge, in groups by bus, the clock in the middle:
# broadcast and engine port to the west, bank port and map to the east.
set pitch 0.192
set gap   1.536
set west_groups [list \
  [ports_matching {twid_data*}] \
  [ports_matching {sched_*}] \
  [ports_matching {eng_req_*}] \
  [ports_matching {eng_rsp_*}] \
  [ports_matching {slice_index* rst_n}]]
set east_groups [list \
  [ports_matching {scan_en test_mode scan_in* scan_out*}] \
  [ports_matching {bank_req_*}] \
  [ports_matching {bank_rsp_*}] \
  [ports_matching {map_* slice_idle}]]
set west_length 0.0
foreach group $west_groups { set west_length [expr {$west_length + [llength $group] * $pitch + $gap}] }
set x [snap_down [expr {$middle - $gap - $west_length}] 0.048]
foreach group $west_groups { set x [expr {[place_pin_row $group 0 $x $pitch $pin_layer_ver] + $gap}] }
place_pin -pin_name clk -layer $pin_layer_ver -location [list [snap_down $middle 0.048] 0] -force_to_die_boundary
set x [expr {[snap_down $middle 0.048] + $gap}]
foreach group $east_groups { set x [expr {[place_pin_row $group 0 $x $pitch $pin_layer_ver] + $gap}] }

# ---- Rows and taps ----------------------------------------------------------
# The row halo beside the banks is half a pin channel, so the channels carry
# no rows and are left to the banks' wiring.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel / 2 + 0.054}] -halo_width_y 0.54

# ---- Grid -------------------------------------------------------------------
source [file join $level_dir pdn.tcl]

write_db  [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
