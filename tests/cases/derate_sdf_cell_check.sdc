# ============================================================================
# derate_sdf_cell_check.sdc
# Bad input: a derate on library check arcs
# ============================================================================

set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_check -early 0.9500
