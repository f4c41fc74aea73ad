# ============================================================================
# flat_clocks.tcl : clock balance of both levels and the chirp table
# ============================================================================
# Sourced by flat_timing.tcl. Arrivals are midway between early and late.

foreach name {FLAT_BALANCE_LIMIT FLAT_LITE_LIMIT FLAT_CHIRP_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "flat: $name is not set to a number"
  }
}
set clock_key [expr {$mode eq "func" ? "own-flat-clocks" : "own-flat-clocks.$mode"}]
set clock_prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set clock_misses 0

# ---- Slices against the top -------------------------------------------------
set core_sinks   [clock_sinks clk]
set slice_sinks  [sinks_of $core_sinks slices]
set top_sinks    [sinks_of $core_sinks top]
if {![dict size $slice_sinks] || ![dict size $top_sinks]} {
  error "flat: clk registers found in the slices ([dict size $slice_sinks]) and the top ([dict size $top_sinks])"
}
set slice_mean [mean_midway $slice_sinks]
set top_mean   [mean_midway $top_sinks]
set balance    [expr {$slice_mean - $top_mean}]

# ---- lite_clk against its clk partners --------------------------------------
set lite_sinks [clock_sinks lite_clk]
set lite_cells [lmap {name sink} $lite_sinks { [lindex $sink 0] instance }]
set lite_partners [data_partners $lite_cells $core_sinks]
if {![dict size $lite_partners]} { error "flat: no clk register exchanges data with lite_clk" }
set lite_mean    [mean_midway $lite_sinks]
set lite_partner_mean [mean_midway $lite_partners]
set lite_offset  [expr {$lite_mean - $lite_partner_mean}]

# ---- Chirp table ------------------------------------------------------------
# The clock pin is the one input of the memory that the clock network reaches.
set tables [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
if {[llength $tables] != 1} { error "flat: [llength $tables] fakeram7_128x64 instances in the top, not one" }
set table_clock {}
foreach pin [get_pins -of_objects $tables -filter "direction == input"] {
  if {[sta::is_clock $pin]} { lappend table_clock $pin }
}
if {[llength $table_clock] != 1} { error "flat: the chirp table has [llength $table_clock] clock pins, not one" }
set table_clock [lindex $table_clock 0]
lassign [rise_arrival $table_clock clk] table_early table_late table_arrival
set table_partners [data_partners $tables $core_sinks [list [get_full_name $table_clock]]]
if {![dict size $table_partners]} { error "flat: no clk register exchanges data with the chirp table" }
set table_partner_mean [mean_midway $table_partners]
set table_offset [expr {$table_arrival - $table_partner_mean}]

# ---- Figures ----------------------------------------------------------------
figure flat_${clock_prefix}clock_slice_mean_$corner    $slice_mean
figure flat_${clock_prefix}clock_top_mean_$corner      $top_mean
figure flat_${clock_prefix}clock_balance_$corner       $balance
figure flat_${clock_prefix}lite_clk_mean_$corner       $lite_mean
figure flat_${clock_prefix}lite_clk_partner_mean_$corner $lite_partner_mean
figure flat_${clock_prefix}lite_clk_$corner            $lite_offset
figure flat_${clock_prefix}lite_clk_partners_$corner   [dict size $lite_partners]
figure flat_${clock_prefix}chirp_table_arrival_$corner $table_arrival
figure flat_${clock_prefix}chirp_table_partner_mean_$corner $table_partner_mean
figure flat_${clock_prefix}chirp_table_$corner         $table_offset
figure flat_${clock_prefix}chirp_table_partners_$corner [dict size $table_partners]

set lite_slice_partners  [dict size [sinks_of $lite_partners slices]]
set table_slice_partners [dict size [sinks_of $table_partners slices]]
note ""
note "Clock arrival at $corner, midway between early and late (ps)"
note [format "%-34s %8s %10s %10s %10s %8s" sinks count mean against difference limit]
note [format "%-34s %8d %10.2f %10.2f %10.2f %8s" "clk registers of the slices" [dict size $slice_sinks] \
  $slice_mean $top_mean $balance "+-$::env(FLAT_BALANCE_LIMIT)"]
note [format "%-34s %8d %10.2f" "clk registers of the top" [dict size $top_sinks] $top_mean]
note [format "%-34s %8d %10.2f %10.2f %10.2f %8s" "lite_clk registers" [dict size $lite_sinks] \
  $lite_mean $lite_partner_mean $lite_offset "+-$::env(FLAT_LITE_LIMIT)"]
note [format "%-34s %8d %10.2f" "clk partners of lite_clk" [dict size $lite_partners] $lite_partner_mean]
note [format "%-34s %8d %10.2f %10.2f %10.2f %8s" "chirp table clock pin" 1 \
  $table_arrival $table_partner_mean $table_offset "+$::env(FLAT_CHIRP_LIMIT)"]
note [format "%-34s %8d %10.2f" "clk partners of the chirp table" [dict size $table_partners] $table_partner_mean]
note "Chirp table [get_full_name $tables], clock pin [get_full_name $table_clock] (early [format %.2f $table_early], late [format %.2f $table_late])"
note "Partners in the slices: $lite_slice_partners of lite_clk's, $table_slice_partners of the chirp table's"

# ---- Limits -----------------------------------------------------------------
# The figures in result.txt are the margins to the limits.
incr clock_misses [judge $clock_key.balance_$corner [expr {$::env(FLAT_BALANCE_LIMIT) - abs($balance)}]]
incr clock_misses [judge $clock_key.lite_clk_$corner [expr {$::env(FLAT_LITE_LIMIT) - abs($lite_offset)}]]
incr clock_misses [judge $clock_key.chirp_table_$corner [expr {$::env(FLAT_CHIRP_LIMIT) - $table_offset}]]

note ""
note "[expr {$clock_misses ? "FLAT-CLOCKS FAIL" : "FLAT-CLOCKS PASS"}] $mode $corner"
puts $results "[expr {$clock_misses ? "FLAT-CLOCKS FAIL" : "FLAT-CLOCKS PASS"}] $mode $corner"
