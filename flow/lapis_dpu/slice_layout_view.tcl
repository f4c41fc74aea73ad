# ============================================================================
# slice_layout_view.tcl : slice timing view for the top's clock tree
# ============================================================================
# usage: tclsh slice_layout_view.tcl VIEW INSERTION CORNER OUT
#
# The top's layout stages read the slice's timing view with the clock tree
# paths of its clock pin set to the mean arrival at the slice's registers,
# from the extraction of the routed slice, in place of the earliest and
# latest arrival at any of its sinks. The tree builder balances a block's
# pin against these paths, so the top's registers are then balanced against
# the slice's registers as a whole. Every other arc stays as in the view.

lassign $argv view_file insertion_file corner out_file

# ---- Mean insertion by slew -------------------------------------------------
set in [open $insertion_file]
set points {}
foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
  lassign $line line_corner slew count mean
  if {$line_corner eq $corner} { lappend points [list $slew $mean] }
}
close $in
if {[llength $points] < 2} { error "slice view: $insertion_file has no $corner figures" }

proc mean_at {slew} {
  global points
  set low [lindex $points 0]
  foreach high [lrange $points 1 end] {
    if {$slew <= [lindex $high 0] || $high eq [lindex $points end]} {
      lassign $low s0 t0
      lassign $high s1 t1
      return [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    set low $high
  }
}

# ---- View -------------------------------------------------------------------
set in [open $view_file]
set lines [split [read $in] \n]
close $in

# Slew index of each table template
set templates [dict create]
set template ""
foreach line $lines {
  if {[regexp {lu_table_template\((\w+)\)} $line -> name]} { set template $name }
  if {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    dict set templates $template [split $index ,]
    set template ""
  }
}

set pin ""
set type ""
set table ""
set replaced 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
  if {[regexp {timing_type : (\w+);} $line -> name]} { set type $name }
  if {[regexp {(cell_rise|cell_fall)\((\w+)\)} $line -> edge name]} { set table $name }
  if {$pin eq "clk" && $type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*values\(} $line]} {
    if {![dict exists $templates $table]} { error "slice view: no template $table in $view_file" }
    set values [lmap slew [dict get $templates $table] { format %.2f [mean_at $slew] }]
    set line " values(\"[join $values ,]\");"
    incr replaced
  }
  lappend out $line
}
if {$replaced != 4} { error "slice view: $replaced clock tree path tables of clk found in $view_file, not 4" }

set file [open $out_file w]
puts -nonewline $file [join $out \n]
close $file
