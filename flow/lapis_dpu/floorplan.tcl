# ============================================================================
# floorplan.tcl : lapis_dpu outline, slices, keep-out, pins and grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $build_dir synth.v]
link_design $design
read_sdc [file join $level_dir func.sdc]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- Scan flops -------------------------------------------------------------
scan_replace_flops scan_en

# ---- Outline ----------------------------------------------------------------
# Four slices and three channels across, two slices and the spine up, inside
# a 2 um margin: width 4w + 3c + 4, height 2h + S + 4, and width = 2 height.
# Slices sit on a 0.192 um grid in x (the M5 and M7 pitches, so their pins
# stay on the top's tracks) and on the rows in y. The height is rounded up
# to whole rows and the spine takes what is left.
set slices [macros_of $slice]
if {[llength $slices] != 8} { error "floorplan: expected 8 slices, found [llength $slices]" }
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set margin      2.0
set channel     10.0
set grid_x      0.192
set row_height  0.27
set x0          [snap_up $margin $grid_x]
set y0          [snap_up $margin $row_height]
set column      [snap_up [expr {$slice_width + $channel}] $grid_x]
set channel     [expr {$column - $slice_width}]
set width_need  [expr {2 * $x0 + 4 * $slice_width + 3 * $channel}]
set die_height  [snap_up [expr {$width_need / 2}] $row_height]
set die_width   [expr {2 * $die_height}]
set spine       [expr {$die_height - 2 * $y0 - 2 * $slice_height}]
set spine_south [expr {$y0 + $slice_height}]
set spine_north [expr {$spine_south + $spine}]
set spine_axis  [expr {$die_height / 2}]

puts [format "floorplan: slice %.3f x %.3f um, from its abstract" $slice_width $slice_height]
puts [format "floorplan: channel %.3f um, margin %.3f um in x and %.3f um in y" $channel $x0 $y0]
puts [format "floorplan: width 4w + 3c + 2m = %.3f um, half of it rounded up to rows %.3f um" $width_need $die_height]
puts [format "floorplan: die %.3f x %.3f um, spine S = %.3f um" $die_width $die_height $spine]
if {$spine < 80.0 || $spine > 96.0} { error "floorplan: spine of $spine um is far from the 88 um planned" }

set core_x 1.296
set core_y 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
  -site $site
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# ---- Slices -----------------------------------------------------------------
# Pair p (1 to 4, west to east) holds slice 2p - 2 north of the spine, placed
# N, and slice 2p - 1 south of it, mirrored about the x axis (FS, or MX), so
# that every slice's pin edge faces the spine.
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set x [expr {$x0 + ($index / 2) * $column}]
  if {$index % 2 == 0} {
    place_macro_at $inst $x $spine_north N
  } else {
    place_macro_at $inst $x $y0 FS
  }
  lassign [inst_box $inst] llx lly
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $llx $lly [$inst getOrient]]
}

# ---- Keep-out ---------------------------------------------------------------
# The process and temperature monitor's 30 x 30 um, centred on the spine
# axis and on the channel between pairs 1 and 2, is closed to cells and to
# M1 to M7. Rows are split round it, so rails stop at its edge.
set keepout_x [expr {$x0 + $slice_width + $channel / 2}]
set keepout [list [expr {$keepout_x - 15}] [expr {$spine_axis - 15}] \
                  [expr {$keepout_x + 15}] [expr {$spine_axis + 15}]]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f, centre %.3f %.3f" {*}$keepout $keepout_x $spine_axis]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx1 ky1 kx2 ky2

odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx1 $ky1 $kx2 $ky2
}

cut_rows_in_box $keepout

# ---- Chirp table ------------------------------------------------------------
# East of the clock channel at the spine centre, beside the hub and the
# twiddle generator, with its pin edge (west) facing them.
set table [lindex [macros_of fakeram7_128x64] 0]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set table_x [snap_up [expr {$die_width / 2 + 20}] $grid_x]
set table_y [snap_up [expr {$spine_axis - $table_height / 2}] $row_height]
place_macro_at $table $table_x $table_y N

# ---- Pins -------------------------------------------------------------------
# Range-FFT on the west edge and the map, read port, AXI4-Lite and scan
# groups on the east edge, each centred on the spine; clk and rst_n at the
# middle of the north edge, over the channel between pairs 2 and 3.
set pitch 0.24
set gap   1.44

set west_pins [ports_matching {rfft_*}]
set y [snap_down [expr {$spine_axis - [llength $west_pins] * $pitch / 2}] 0.048]
place_pin_column $west_pins 0 $y $pitch $pin_layer_hor

set east_groups [list \
  [ports_matching {map_*}] \
  [ports_matching {det_*}] \
  [ports_matching {lite_clk lite_rst_n}] \
  [ports_matching {axil_*}] \
  [ports_matching {scan_en test_mode scan_in* scan_out*}]]
set east_length [expr {-$gap}]
foreach group $east_groups { set east_length [expr {$east_length + [llength $group] * $pitch + $gap}] }
set y [snap_down [expr {$spine_axis - $east_length / 2}] 0.048]
foreach group $east_groups { set y [expr {[place_pin_column $group $die_width $y $pitch $pin_layer_hor] + $gap}] }

set clock_x [expr {$x0 + 2 * $column - $channel / 2}]
place_pin -pin_name clk   -layer $pin_layer_ver -location [list $clock_x $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_ver -location [list [expr {$clock_x + 1.2}] $die_height] -force_to_die_boundary

# ---- Regions ----------------------------------------------------------------
# The spine port of slice k is held in the band next to slice k, under its
# pins, the port registers of each edge in a strip along that edge, the
# height of the spine, and the reset's first register beside its pin. The units themselves get no region: the hub's eight
# requesters and the ports pull them to their places, and with only their
# flops held in a region (gates have flat names after synthesis) their read
# muxes and selects piled up at the regions' edges, where global routing
# overflowed by up to six times the tracks.
proc region_of {name box insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "floorplan: region %-14s %4d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

# Registers that take an input of the group straight from its pin, or drive
# an output of it
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set inputs  {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
  set insts {}
  foreach pin [get_pins -quiet $pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { lappend insts $inst }
  }
  lsort -unique $insts
}

set band    20.0
set pin_min 1e9
set pin_max -1e9
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_min [expr {min($pin_min, [$box xMin] / double($dbu))}]
  set pin_max [expr {max($pin_max, [$box xMax] / double($dbu))}]
}

set middle_south [expr {$spine_south + $band}]
set middle_north [expr {$spine_north - $band}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set x [expr {$x0 + ($index / 2) * $column}]
  set box [list [expr {$x + $pin_min - 10}] $spine_south [expr {$x + $pin_max + 10}] $spine_north]
  if {$index % 2 == 0} {
    lset box 1 $middle_north
  } else {
    lset box 3 $middle_south
  }
  set members {}
  foreach member [$block getInsts] {
    if {[string match u_spine_port_$index.* [$member getName]]} { lappend members $member }
  }
  region_of spine_port_$index $box $members
}

# The strips end where the spine ports of pairs 1 and 4 begin.
set strip [expr {$x0 + $pin_min - 10 - $core_x}]
region_of west_ports [list $core_x $spine_south [expr {$core_x + $strip}] $spine_north] \
  [port_registers {rfft_*}]
region_of east_ports [list [expr {$die_width - $core_x - $strip}] $spine_south [expr {$die_width - $core_x}] $spine_north] \
  [port_registers {map_* det_* axil_*}]

# The reset's first register stands at the top of the clock channel, beside
# its pin: the pin's budget leaves about 200 ps after the clock's derates,
# and the copies for each region take a whole cycle from there.
region_of reset_port [list [expr {$clock_x - $channel / 2 + 0.5}] [expr {$die_height - $core_y - 20}] \
                           [expr {$clock_x + $channel / 2 - 0.5}] [expr {$die_height - $core_y}]] \
  [port_registers rst_n]

# ---- Rows and taps ----------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# ---- Grid -------------------------------------------------------------------
source [file join $level_dir pdn.tcl]

write_db  [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
