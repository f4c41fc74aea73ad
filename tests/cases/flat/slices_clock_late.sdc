# ============================================================================
# slices_clock_late.sdc : slice cells derated 10% slow
# ============================================================================
# Appended to a copy of the top's func constraints. The slices' registers
# are then clocked about 25 ps after the top's at SS, so that the clock
# balance check must fail.

set_timing_derate -early 1.05 -cell_delay [get_cells u_slice_*/*]
set_timing_derate -late  1.15 -cell_delay [get_cells u_slice_*/*]
