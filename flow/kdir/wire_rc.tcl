# ============================================================================
# wire_rc.tcl
# Wire parasitics of the top before global routing
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's signal wire is a mean of the lower layers (32 ohm/um). The
# top's long nets run along the strips on M4 and M6 and over the slice rows
# on M7, the only layer open there (12.5 ohm/um). With the platform's wire,
# placement repair put 12,183 repeaters over the slices in run 40, every
# 30 to 40 um of each net that crosses a row, and legalisation piled them
# at the rows' edges.
set_wire_rc -signal -layers {M4 M6 M7}
