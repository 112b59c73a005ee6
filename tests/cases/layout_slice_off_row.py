# ============================================================================
# layout_slice_off_row.py
# Bad input: u_slice5 moved 5 um north of its row
# ============================================================================

inst = block.findInst("u_slice5")
x, y = inst.getOrigin()
inst.setPlacementStatus("PLACED")
inst.setOrigin(x, y + 5 * block.getDbUnitsPerMicron())
