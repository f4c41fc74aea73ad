# ============================================================================
# eco_clocks.tcl : top ECO for clock balance, chirp table and ports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]
source [file join $level_dir budgets.tcl]

# ---- Limits -----------------------------------------------------------------
set balance_limit   5.0
set lite_limit      10.0
set table_limit     10.0
set balance_target  4.0
set table_target    5.0
if {[info exists ::env(ECO_LITE_LIMIT)]} { set lite_limit $::env(ECO_LITE_LIMIT) }

# Slices' budgets. This session reads the slices' timing views, so it sees
# neither the wire inside a slice up to its first cells nor each register's
# own arrival. On release 1.4's first top (run R7) its input setup margins
# at SS lay 3.0 to 5.5 ps above flat timing's, and its output hold shares
# 3.4 ps below to 1.8 ps above them. The gate fails a margin under those
# differences, rounded up, so that a layout that passes it meets the
# budgets in flat timing; a trim may not take a slice's margin to within
# 2 ps of the gate, for what the later steps move.
set budget_gate  [dict create setup 6.0 hold 2.0]
set budget_guard [dict create setup 8.0 hold 4.0]
set budget_ports [dict create]

# Port guards. A check that counts from the reference's late arrival (input
# setup, output hold) takes the late spread between the port references, and
# one that counts from its early arrival (input hold, output setup) the early
# spread. Each is the largest spread at either corner rounded up, with at
# least 1 ps for the difference between this session's extraction and
# sign-off's.
set port_guard [dict create late 8.0 early 3.0]
foreach name {late early} {
  set variable ECO_PORT_GUARD_[string toupper $name]
  if {[info exists ::env($variable)]} { dict set port_guard $name $::env($variable) }
}

# ---- Start state ------------------------------------------------------------
read_db $::env(ECO_START_DB)
foreach corner $corners {
  read_spef -corner $corner [file join $::env(ECO_START_DIR) final_$corner.spef]
}
# ECO_SDC replaces the constraints of the start state, for the gates' own
# test only.
set ::clock_tree_built 1
set start_sdc [file join $level_dir func.sdc]
if {[info exists ::env(ECO_SDC)]} { set start_sdc $::env(ECO_SDC) }
read_sdc $start_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_slice_insertion [file join $slice_dir insertion.txt]
file mkdir $build_dir

# The slices' port budgets, from the slice's constraints. ECO_SLICE_BUDGETS
# names another budget list, for the gates' own test only.
set budget_sdc [file join $flow_dir $slice func.sdc]
if {[info exists ::env(ECO_SLICE_BUDGETS)]} { set budget_sdc $::env(ECO_SLICE_BUDGETS) }
read_slice_budgets $budget_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---- Chirp table and its registers -------------------------------------------
proc chirp_table_clock {} {
  set table [lindex [macros_of fakeram7_128x64] 0]
  if {$table eq ""} { error "eco: no chirp table in the design" }
  foreach iterm [$table getITerms] {
    set pin [get_pins -quiet "[$table getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} { return [list $iterm $pin] }
  }
  error "eco: no clock pin on [$table getName]"
}

# Clock pins of the clk registers that send data to the table or take data
# from it
proc chirp_table_partners {} {
  lassign [chirp_table_clock] iterm pin
  set cell [get_cells [[$iterm getInst] getName]]
  set clk_pins [dict create]
  foreach register [register_clock_pins clk] { dict set clk_pins [get_full_name [$register instance]] $register }
  set partners [dict create]
  foreach found [concat \
      [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] \
      [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]] {
    set name [get_full_name [$found instance]]
    if {[dict exists $clk_pins $name]} { dict set partners $name [dict get $clk_pins $name] }
  }
  if {[dict size $partners] == 0} { error "eco: no clk register exchanges data with the chirp table" }
  dict values $partners
}

# ---- Figures ------------------------------------------------------------------
# The slices' budgets in each placement at CORNER, as {slice {{margin port}
# {margin port}}}: the worst input setup margin (the slice's mean late
# register arrival plus the port's budget, less the data's arrival at the
# pin) and the worst output hold share (slice_output_hold_share), both
# without clock reconvergence credit, as the budgets count. These are the
# two that a slice clocked earlier tightens; the outputs' setup and the
# inputs' hold grow with it, and are left to flat timing.
proc slice_budget_margins {corner} {
  set saved $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set margins [dict create]
  foreach slice [slice_instances] {
    set late [slice_late_arrival $slice $corner]
    set pins {}
    set budget_of [dict create]
    foreach entry [slice_pins_of $slice input] {
      lassign $entry pin name
      set budget [slice_port_budget $name input max]
      if {$budget eq ""} continue
      lappend pins $pin
      dict set budget_of [get_full_name $pin] [list $budget $name]
    }
    set setup ""
    if {[llength $pins]} {
      foreach path [find_timing_paths -path_delay max -corner $corner -to $pins \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $budget_of $end]} continue
        lassign [dict get $budget_of $end] budget name
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set margin [expr {$late + $budget - $arrival}]
        if {$setup eq "" || $margin < [lindex $setup 0]} { set setup [list $margin $name] }
      }
    }
    set hold ""
    foreach entry [slice_pins_of $slice output] {
      lassign $entry pin name
      set share [slice_output_hold_share $pin $name $late $corner]
      if {$share ne "" && ($hold eq "" || $share < [lindex $hold 0])} { set hold [list $share $name] }
    }
    if {$setup eq "" || $hold eq ""} { error "eco: no budgeted input or output of $slice is timed at $corner" }
    dict set margins $slice [list $setup $hold]
  }
  set ::sta_crpr_enabled $saved
  return $margins
}

proc slice_balance {corner top_mean} {
  set slices [lmap pin [lmap inst [macros_of $::slice] { get_pins [$inst getName]/clk }] { slice_pin_register_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$slices] / [llength $slices] - $top_mean}
}

proc table_offset {corner partner_mean} {
  lassign [chirp_table_clock] iterm pin
  expr {[clock_arrival_at $pin $corner] - $partner_mean}
}

# Worst slack of the paths from the inputs and to the outputs
proc port_slack {direction path_delay corner} {
  set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -$direction $ports -group_path_count 1]
  if {![llength $paths]} { error "eco: no port path ($direction, $path_delay, $corner)" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Balance, lite_clk, chirp table and port slack, into FILE and returned
proc clock_port_figures {file} {
  global corners
  set top_pins [register_clock_pins clk]
  set lite_pins [register_clock_pins lite_clk]
  set lite_partners [lite_partner_pins]
  set table_partners [chirp_table_partners]
  set figures [dict create]
  foreach corner $corners {
    set top_mean [lindex [arrival_figures $top_pins $corner] 2]
    dict set figures balance_$corner [slice_balance $corner $top_mean]
    dict set figures lite_clk_$corner [expr {[lindex [arrival_figures $lite_pins $corner] 2] - [lindex [arrival_figures $lite_partners $corner] 2]}]
    dict set figures chirp_table_$corner [table_offset $corner [lindex [arrival_figures $table_partners $corner] 2]]
    dict set figures input_setup_$corner  [port_slack from max $corner]
    dict set figures input_hold_$corner   [port_slack from min $corner]
    dict set figures output_setup_$corner [port_slack to max $corner]
    dict set figures output_hold_$corner  [port_slack to min $corner]
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner  [worst_slack -min -corner $corner]
    dict for {name margins} [slice_budget_margins $corner] {
      foreach check {setup hold} margin $margins {
        dict set figures budget_${check}_${name}_$corner [lindex $margin 0]
        dict set ::budget_ports budget_${check}_${name}_$corner [lindex $margin 1]
      }
    }
  }
  dict set figures table_partners [llength $table_partners]
  set out [open $file w]
  dict for {key value} $figures {
    set port [expr {[dict exists $::budget_ports $key] ? [dict get $::budget_ports $key] : ""}]
    puts $out [string trimright [format "%-28s %8.1f  %s" $key $value $port]]
  }
  close $out
  return $figures
}

# ---- Gates ------------------------------------------------------------------
# Each failed gate is reported; the stage stops after the last one. The
# chirp table is bounded on its late side, as the memories of the slice are.
proc judge_gates {figures guard violations} {
  global corners balance_limit lite_limit table_limit
  set failed {}
  foreach corner $corners {
    set balance [dict get $figures balance_$corner]
    if {abs($balance) > $balance_limit} { lappend failed [format "balance %+.1f ps at %s, over %.0f ps" $balance $corner $balance_limit] }
    set lite [dict get $figures lite_clk_$corner]
    if {abs($lite) > $lite_limit} { lappend failed [format "lite_clk %+.1f ps from its clk registers at %s, over %.0f ps" $lite $corner $lite_limit] }
    set table [dict get $figures chirp_table_$corner]
    if {$table > $table_limit} {
      lappend failed [format "chirp table %+.1f ps after its registers at %s, over %.0f ps" $table $corner $table_limit]
    }
    foreach check {input_setup output_hold input_hold output_setup} side {late late early early} {
      set slack [dict get $figures ${check}_$corner]
      set against [dict get $guard $side]
      if {$slack < 0} {
        lappend failed [format "%s at %s %.1f ps against the top's registers" $check $corner $slack]
      } elseif {$slack < $against} {
        lappend failed [format "%s at %s %.1f ps, under the %.1f ps guard for the registers of both levels" $check $corner $slack $against]
      }
    }
    foreach check {setup hold} {
      set slack [dict get $figures ${check}_$corner]
      if {$slack < 0} { lappend failed [format "%s at %s %.1f ps" $check $corner $slack] }
    }
    dict for {key margin} $figures {
      if {![regexp "^budget_(setup|hold)_(.+)_${corner}\$" $key -> check name]} continue
      set gate [dict get $::budget_gate $check]
      if {$margin < $gate} {
        lappend failed [format "slice budget of %s, %s at %s %.1f ps on %s, under %.1f ps" $name \
          [expr {$check eq "setup" ? "input setup" : "output hold"}] $corner $margin [dict get $::budget_ports $key] $gate]
      }
    }
  }
  if {$violations != 0} { lappend failed "$violations router violations" }
  foreach line $failed { puts "eco gate: $line" }
  return $failed
}

set start_figures [clock_port_figures [file join $build_dir eco_start_clocks.txt]]
puts "eco: start $start_figures"

# A layout is only judged, with no change, when ECO_CHECK_ONLY is set, and
# ECO_DRC_REPORT then names the router's report to count.
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) ne ""} {
  set violations 0
  if {[info exists ::env(ECO_DRC_REPORT)]} { set violations [count_router_violations $::env(ECO_DRC_REPORT)] }
  set failed [judge_gates $start_figures $port_guard $violations]
  if {[llength $failed]} { error "eco: [llength $failed] gates failed on $::env(ECO_START_DB)" }
  puts "eco: every gate passed on $::env(ECO_START_DB)"
  exit 0
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set rerouted {}

# ---- Slice trims ------------------------------------------------------------
# The slices' registers are balanced against the top's by the cell that
# drives each slice pin. Each round sizes the one driver, to a cell no wider
# than its own so that no neighbour moves, that brings the worse corner's
# balance nearest zero, until both corners lie within the target.
set top_pins [register_clock_pins clk]
set top_mean [dict create]
foreach corner $corners { dict set top_mean $corner [lindex [arrival_figures $top_pins $corner] 2] }

proc worse_balance {} {
  global corners top_mean
  tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([slice_balance $corner [dict get $top_mean $corner]])} }]
}

# A trim moves its slice's registers, and with them the slice's budgets: an
# earlier clock takes the same amount off its inputs' setup margins and its
# outputs' hold shares. A trim is refused if it takes either under the guard
# at any corner, as predicted from the start figures and the slice's late
# register arrival.
set base_late [dict create]
foreach inst [macros_of $slice] {
  foreach corner $corners { dict set base_late [$inst getName] $corner [slice_late_arrival [$inst getName] $corner] }
}

proc trim_keeps_budgets {name} {
  global corners base_late start_figures budget_guard
  foreach corner $corners {
    set shift [expr {[slice_late_arrival $name $corner] - [dict get $base_late $name $corner]}]
    if {$shift >= 0} continue
    foreach check {setup hold} {
      if {[dict get $start_figures budget_${check}_${name}_$corner] + $shift < [dict get $budget_guard $check]} { return 0 }
    }
  }
  return 1
}

# Trims keep the tree's threshold voltage and may take any of its buffers
# that is no wider than the cell in place.
set trim_cells [lmap size {2 3 4 4f 5 6f 8 10 12 12f} { format BUFx%s_ASAP7_75t_L $size }]
set trims 0
while {[worse_balance] > $balance_target && $trims < 3} {
  set best [list [worse_balance] "" ""]
  foreach inst [macros_of $slice] {
    set driver [net_driver [[$inst findITerm clk] getNet]]
    set own [$driver getMaster]
    $driver setDoNotTouch 0
    foreach name $trim_cells {
      set master [$db findMaster $name]
      if {$master eq $own || [$master getWidth] > [$own getWidth]} continue
      $driver swapMaster $master
      set figure [worse_balance]
      set keeps [trim_keeps_budgets [$inst getName]]
      set shifts [lmap corner $corners { format "%+.1f" [expr {[slice_late_arrival [$inst getName] $corner] - [dict get $base_late [$inst getName] $corner]}] }]
      set balances [lmap corner $corners { format "%+.1f" [slice_balance $corner [dict get $top_mean $corner]] }]
      puts [format "eco: trial %s %s: slice %s by {%s} ps, balance {%s} ps, worse %.1f ps%s" [$driver getName] [$master getName] \
        [$inst getName] [join $shifts] [join $balances] $figure [expr {$keeps ? "" : ", refused for the slice's budgets"}]]
      if {$keeps && $figure < [lindex $best 0]} { set best [list $figure $driver $master] }
    }
    $driver swapMaster $own
    $driver setDoNotTouch 1
  }
  lassign $best figure driver master
  if {$driver eq ""} break
  puts [format "eco: %s sized from %s to %s, worse balance %.1f ps" [$driver getName] \
    [[$driver getMaster] getName] [$master getName] $figure]
  $driver setDoNotTouch 0
  $driver swapMaster $master
  $driver setDoNotTouch 1
  incr trims
}
foreach corner $corners {
  puts [format "eco: slices' registers %+.1f ps from the top's at %s" [slice_balance $corner [dict get $top_mean $corner]] $corner]
}

# ---- Chirp table tap ---------------------------------------------------------
# The table leaves the leaf net of its nearest register and is clocked from
# the lowest level of the tree at which one small buffer brings it within
# the target of its registers' mean at both corners. The buffer stands
# beside the driver of the net that it taps, which lies next to the
# table's clock pin, so that net gains one input and little wire.
lassign [chirp_table_clock] table_iterm table_pin
set table_partners [chirp_table_partners]
set partner_mean [dict create]
foreach corner $corners { dict set partner_mean $corner [lindex [arrival_figures $table_partners $corner] 2] }
set leaf_net [$table_iterm getNet]
set leaf [net_driver $leaf_net]
lappend rerouted [$leaf_net getName]

# The tree's nets are kept from repair, and opened here for the tap alone.
set opened {}
set net $leaf_net
for {set level 0} {$level <= 4 && $net ne "NULL"} {incr level} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend opened $net
  }
  set driver [net_driver $net]
  set net [expr {$driver eq "NULL" ? "NULL" : [tree_input_net $driver]}]
}
$table_iterm disconnect

set table_net [odb::dbNet_create $block chirp_table_clock]
$table_net setSigType CLOCK
$table_iterm connect $table_net

proc worse_table_offset {} {
  global corners partner_mean
  tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([table_offset $corner [dict get $partner_mean $corner]])} }]
}

set taps {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set below $leaf
set chosen ""
for {set level 1} {$level <= 4 && $chosen eq ""} {incr level} {
  set feed [tree_input_net $below]
  if {$feed eq "NULL" || [net_driver $feed] eq "NULL"} break
  set beside [net_driver $feed]
  set best ""
  foreach name $taps {
    set cell [clock_buffer [$db findMaster $name] chirp_table_clock_tap $beside $feed $table_net]
    set figure [worse_table_offset]
    puts [format "eco: chirp table from %s (level %d) through %s: %.1f ps" [$feed getName] $level $name $figure]
    if {$figure <= $table_target && ($best eq "" || $figure < [lindex $best 0])} { set best [list $figure $name] }
    odb::dbInst_destroy $cell
  }
  if {$best ne ""} {
    clock_buffer [$db findMaster [lindex $best 1]] chirp_table_clock_tap $beside $feed $table_net
    set chosen [list $level [$feed getName] [lindex $best 1]]
  }
  set below $beside
}
if {$chosen eq ""} { error "eco: no tap brings the chirp table within $table_target ps of its registers" }
lassign $chosen level feed_name tap_name
puts [format "eco: chirp table tapped %d levels up on %s through %s" $level $feed_name $tap_name]
foreach corner $corners {
  puts [format "eco: chirp table %+.1f ps from its registers at %s" [table_offset $corner [dict get $partner_mean $corner]] $corner]
}
lappend rerouted $feed_name
[$block findInst chirp_table_clock_tap] setDoNotTouch 1
foreach net [concat $opened [list $table_net]] { $net setDoNotTouch 1 }

# ---- Legalization -----------------------------------------------------------
# Only new and resized cells may move; fill is taken out within 6 um of them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

set reach [expr {6 * $dbu}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  foreach cell $changed {
    set other [$cell getBBox]
    if {[$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach &&
        [$box yMax] > [$other yMin] - $reach && [$box yMin] < [$other yMax] + $reach} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells removed round the edits"

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

filler_placement $fill_cells
global_connect

# ---- Routing ----------------------------------------------------------------
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_dir eco_drc.rpt]
file delete $drc_report
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# ---- Port repair on extracted parasitics ------------------------------------
# Every port delay of clk and lite_clk is set once more with its guard added
# on the side that a later or an earlier reference makes tighter, so that
# the repair meets the budgets against the registers of both levels.
proc guard_port_delays {sdc_file guard} {
  set in [open $sdc_file]
  set lines [split [read $in] \n]
  close $in
  namespace eval ::port_guard {}
  set ::port_guard::core [at_mean_arrival clk]
  set ::port_guard::lite [at_mean_arrival lite_clk]
  set ::port_guard_lines {}
  set delay_line {^\s*set_(input|output)_delay\s+\{\*\}\$(core|lite)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$}
  foreach line $lines {
    if {[regexp {^\s*set\s+core_scan_(in|out)\s} $line]} {
      namespace eval ::port_guard $line
    } elseif {[regexp $delay_line $line -> direction clock side value ports]} {
      lappend ::port_guard_lines $line
      set late [expr {"$direction $side" in {"input max" "output min"}}]
      set margin [dict get $guard [expr {$late ? "late" : "early"}]]
      set moved [expr {$side eq "max" ? $value + $margin : $value - $margin}]
      namespace eval ::port_guard [list set_${direction}_delay {*}[set ::port_guard::$clock] -$side $moved -add_delay] $ports
    }
  }
  if {![llength $::port_guard_lines]} { error "eco: $sdc_file has no port delays" }
}

proc release_port_guard {} {
  foreach line $::port_guard_lines { namespace eval ::port_guard $line }
}

guard_port_delays [file join $level_dir func.sdc] $port_guard
puts [format "eco: guarded ports before repair: input setup %.1f ps (SS), input hold %.1f ps (FF), output hold %.1f ps (FF)" \
  [port_slack from max SS] [port_slack from min FF] [port_slack to min FF]]
# The guards carry the ports' margins, so the repair keeps no hold margin of
# its own: at the flow's 5 ps it put 73 hold buffers on paths that release
# 1.3 had closed, and gained nothing on the ports.
if {[info commands routed_repair] ne ""} {
  routed_repair 0.0 $rules $route_layers 1500
} else {
  puts "eco: no repair on extracted parasitics in this tool"
}
puts [format "eco: guarded ports after repair: input setup %.1f ps (SS), input hold %.1f ps (FF), output hold %.1f ps (FF)" \
  [port_slack from max SS] [port_slack from min FF] [port_slack to min FF]]
release_port_guard
detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1
extract_parasitics -ext_model_file $rules

# ---- Chirp table tap on the routed wires -------------------------------------
# The tap was chosen on the tree's extracted wires, with none of its own,
# and the repair's routing still moves the wires round it, so it is sized
# again once they are final. A drive buffer may be added where the table's
# leaf buffer stands, beside the table's pin, which leaves the tap's wire as
# it is. The pair that brings the
# worse corner nearest the table's registers is kept.
set tap [$block findInst chirp_table_clock_tap]
set tap_own [$tap getMaster]
$tap setDoNotTouch 0
$table_net setDoNotTouch 0
set pin_net [odb::dbNet_create $block chirp_table_clock_pin]
$pin_net setSigType CLOCK
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set best [list [worse_table_offset] $tap_own ""]
foreach tap_name $sizes {
  $tap swapMaster [$db findMaster $tap_name]
  foreach drive_name [concat [list ""] $sizes [list BUFx8_ASAP7_75t_L]] {
    set drive ""
    if {$drive_name ne ""} {
      $table_iterm disconnect
      set drive [clock_buffer [$db findMaster $drive_name] chirp_table_clock_drive $leaf $table_net $pin_net]
      $table_iterm connect $pin_net
    }
    set figure [worse_table_offset]
    puts [format "eco: chirp table through %s%s on the routed wires: %+.1f ps (SS), %+.1f ps (FF)" $tap_name \
      [expr {$drive_name eq "" ? "" : " and $drive_name"}] \
      [table_offset SS [dict get $partner_mean SS]] [table_offset FF [dict get $partner_mean FF]]]
    if {$figure < [lindex $best 0] - 0.5} { set best [list $figure [$db findMaster $tap_name] $drive_name] }
    if {$drive ne ""} {
      odb::dbInst_destroy $drive
      $table_iterm disconnect
      $table_iterm connect $table_net
    }
  }
}
lassign $best figure tap_master drive_name
$tap swapMaster $tap_master
set resized [expr {$tap_master ne $tap_own}]
if {$drive_name eq ""} {
  odb::dbNet_destroy $pin_net
} else {
  $table_iterm disconnect
  set drive [clock_buffer [$db findMaster $drive_name] chirp_table_clock_drive $leaf $table_net $pin_net]
  $table_iterm connect $pin_net
  $drive setDoNotTouch 1
  $pin_net setDoNotTouch 1
}
$tap setDoNotTouch 1
$table_net setDoNotTouch 1
puts [format "eco: chirp table through %s%s, %.1f ps at the worse corner" [$tap_master getName] \
  [expr {$drive_name eq "" ? "" : " and $drive_name"}] $figure]

if {$resized || $drive_name ne ""} {
  global_route -start_incremental
  set moving [lmap name {chirp_table_clock_tap chirp_table_clock_drive} { $block findInst $name }]
  set moving [lsearch -all -inline -not -exact $moving NULL]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    foreach cell $moving {
      set other [$cell getBBox]
      if {[$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach &&
          [$box yMax] > [$other yMin] - $reach && [$box yMin] < [$other yMax] + $reach} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $moving} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
  foreach name {chirp_table_clock chirp_table_clock_pin} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1
}

detailed_route -check_only -output_drc $drc_report {*}$route_layers
global_connect
check_placement -verbose

# ---- Final database ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]

# ---- Parasitics -------------------------------------------------------------
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef [file join $build_dir final_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# ---- Changes ------------------------------------------------------------------
set out [open [file join $build_dir eco_changes.txt] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  if {![dict exists $start_cells $name]} {
    puts $out [format "added    %-44s %s" $name $master]
    continue
  }
  lassign [dict get $start_cells $name] old_master old_location
  if {$old_master ne $master} { puts $out [format "resized  %-44s %s -> %s" $name $old_master $master] }
  if {$old_location ne [$inst getLocation]} { puts $out [format "moved    %-44s %s -> %s" $name $old_location [$inst getLocation]] }
}
dict for {name figures} $start_cells {
  if {[$block findInst $name] eq "NULL" && [lindex $figures 0] ni $fill_cells} { puts $out [format "removed  %-44s %s" $name [lindex $figures 0]] }
}
close $out

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir eco_clocks $corners
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir eco_clocks $sdc_files $drc_report
report_clock_figures [file join $build_dir eco_clocks_clocks.txt] {clk lite_clk} $corners
report_clock_balance [file join $build_dir eco_clocks_balance.txt] $corners
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_clocks_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_clocks_hold_FF.txt]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set final_figures [clock_port_figures [file join $build_dir eco_final_clocks.txt]]
puts "eco: final $final_figures"
set failed [judge_gates $final_figures $port_guard [count_router_violations $drc_report]]
if {[llength $failed]} { error "eco: [llength $failed] gates failed" }
