# ============================================================================
# scan_chain_broken.py
# Bad input: chain 2 cut from its scan_out port
# ============================================================================

block.findBTerm("scan_out[2]").disconnect()
