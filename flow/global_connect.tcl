# ============================================================================
# global_connect.tcl
# Supply connection of cells added by a placement step
# ============================================================================

# Port buffers, timing-driven and repair buffers are added after the grid was
# built, and ORFS connects their supplies only in its final report.
global_connect
