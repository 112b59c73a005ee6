# ============================================================================
# post_global_place.tcl
# Supply connection of cells added during global placement
# ============================================================================

# Port buffers and timing-driven repair add cells after the grid was built,
# and ORFS connects their supplies only at a later stage.
global_connect
