# ============================================================================
# floorplan_fault.tcl : deliberate faults for the floorplan check
# ============================================================================
# Sourced by the check after the placed slice is read. Each fault alone
# must make the check fail.

# One bank turned S, an orientation that the slice does not allow
set bank [lindex [macros_of fakeram_256x128] 5]
$bank setPlacementStatus PLACED
$bank setOrient R180

# Signal routing raised to M7, above the slice's locked top layer
set settings(signal_top) M7

# One flop taken off its chain: its scan input tied to the scan enable
set flop ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[[ord::get_db_block] findBTerm scan_en] getNet]
