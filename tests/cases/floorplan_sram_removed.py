# ============================================================================
# floorplan_sram_removed.py
# Bad input: one SRAM dropped from the floorplan
# ============================================================================

for inst in floorplan_block.getInsts():
    if inst.getMaster().getName() == "fakeram_256x64":
        odb.dbInst.destroy(inst)
        break
