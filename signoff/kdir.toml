# ============================================================================
# kdir.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/kdir.limits.toml"
design  = "designs/kdir.json"
patience = 4

[files]
synth = "build/kdir/results/asap7/kdir/base/1_2_yosys.v"
odb   = "build/kdir/results/asap7/kdir/base/6_final.odb"
gds   = "build/kdir/results/asap7/kdir/base/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "kdir_slice"
lef  = "build/kdir_slice/results/asap7/kdir_slice/base/kdir_slice.lef"
gds  = "build/kdir_slice/results/asap7/kdir_slice/base/6_final.gds"
lib  = { slow = "build/kdir_slice/results/asap7/kdir_slice/base/kdir_slice_slow.lib", fast = "build/kdir_slice/results/asap7/kdir_slice/base/kdir_slice_fast.lib" }

[[mode]]
name = "func"
sdc  = ["flow/kdir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kdir_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"
