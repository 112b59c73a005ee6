# ============================================================================
# floorplan_west_macro_r0.py
# Bad input: a west column SRAM left unmirrored
# ============================================================================

srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
west = min(srams, key=lambda inst: inst.getBBox().xMin())
west.setPlacementStatus("PLACED")
west.setOrient("R0")
