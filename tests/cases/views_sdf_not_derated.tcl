# ============================================================================
# views_sdf_not_derated.tcl
# Bad input: the view's delays annotated without derates
# ============================================================================

sta::read_sdf_file $sdf.sdf "" [sta::cmd_scene] 0 0 min_max
