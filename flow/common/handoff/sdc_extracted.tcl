# ============================================================================
# sdc_extracted.tcl : mode constraints on the routed and extracted level
# ============================================================================
# As sdc.tcl, with the level's SPEF read at SS and FF ahead of the
# constraints, so that each port delay counts from the register nearest the
# mean clock arrival on the extracted wires, as in sign-off. Read on the
# routed database alone, the reference of release 1.3's top lay 9 ps before
# that mean at SS and 10 ps at FF.

source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_db [file join $build_dir final.odb]
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
set ::clock_tree_built 1
read_sdc [file join $level_dir $::env(SDC_MODE).sdc]
write_sdc $::env(SDC_OUT)

set in [open $::env(SDC_OUT)]
set text [read $in]
close $in
set out [open $::env(SDC_OUT) w]
puts -nonewline $out [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
close $out

# Reference registers as written, with their arrivals at each corner
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $references]} { error "handoff: $::env(SDC_OUT) has no port delay with a reference pin" }
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  foreach corner $corners {
    puts [format "handoff: reference %s at %s %.1f ps" [get_full_name $pin] $corner [clock_arrival_at $pin $corner]]
  }
}
