# ============================================================================
# post_resize.tcl
# Long nets of the top split after placement repair
# ============================================================================

# The platform's wire model let repair_design leave the ring reset as one net
# from a buffer in the north strip to all eight slices; routed, it took
# 2,698.7 ps to slice 7 (run 37). A 200 um limit splits every net that spans
# a slice row or the die.
repair_design -max_wire_length 200 -verbose
global_connect
