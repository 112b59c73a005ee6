# ============================================================================
# sram_supply_open.tcl
# Bad input: one SRAM's VDD pin left off the supply net
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
