# ============================================================================
# macro_overlap.tcl
# Bad input: one SRAM moved onto its neighbour
# ============================================================================

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
lassign [[lindex $srams 0] getOrigin] x y
[lindex $srams 1] setOrigin [expr {$x + 2000}] $y
