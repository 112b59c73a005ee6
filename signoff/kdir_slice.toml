# ============================================================================
# kdir_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/kdir_slice.limits.toml"
design  = "designs/kdir_slice.json"
patience = 3

[files]
synth = "build/kdir_slice/results/asap7/kdir_slice/base/1_2_yosys.v"
odb   = "build/kdir_slice/results/asap7/kdir_slice/base/6_final.odb"
gds   = "build/kdir_slice/results/asap7/kdir_slice/base/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["flow/kdir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kdir_slice_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"
