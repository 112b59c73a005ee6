# ============================================================================
# pre_cts.tcl
# Clock wire estimate ahead of tree synthesis
# ============================================================================

# The platform estimates clock wires at its signal average, 51 ohm/um. The
# tree is routed on M5 and above, so the builder and the post-tree repair
# read M5's resistance instead.
set_wire_rc -clock -layer M5
