# ============================================================================
# pre_final_report.tcl
# Resistance of the power-only layers before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# grid analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
