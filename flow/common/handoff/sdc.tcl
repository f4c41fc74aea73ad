# ============================================================================
# sdc.tcl : constraints of one mode as applied to the routed level
# ============================================================================
# The mode's SDC is read on the routed database with the clock tree built,
# so the port delays that count from the mean clock arrival are written
# against their reference pins, and the file needs no helper to be read.

source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $level_dir $::env(SDC_MODE).sdc]
write_sdc $::env(SDC_OUT)

# The driving cells are written with the name of the slow library, which a
# session at another corner does not have. The library is left out, so that
# the cell is taken from whichever corner is loaded.
set in [open $::env(SDC_OUT)]
set text [read $in]
close $in
set out [open $::env(SDC_OUT) w]
puts -nonewline $out [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]
close $out
