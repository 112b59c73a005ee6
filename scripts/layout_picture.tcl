# ============================================================================
# layout_picture.tcl
# Saves a picture of a placed or routed database
# ============================================================================

# Usage: KDIR_ODB=... KDIR_PICTURE=... KDIR_WIDTH=... openroad -no_splash -exit
#        scripts/layout_picture.tcl   (with QT_QPA_PLATFORM=offscreen)

read_db $::env(KDIR_ODB)

# save_image works only inside the GUI's own event loop
set picture $::env(KDIR_PICTURE)
set width   $::env(KDIR_WIDTH)
gui::show "save_image -width $width $picture" false
