# ============================================================================
# kdir.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/kdir.limits.toml", "signoff/kdir_bumps.toml"]
design  = "designs/kdir.json"
patience = 4

# The flow variants whose results are judged (KDIR_VARIANT and
# KDIR_SLICE_VARIANT of the flow)
[vars]
variant       = "base"
slice_variant = "base"

[files]
synth = "build/kdir/results/asap7/kdir/$variant/1_2_yosys.v"
odb   = "build/kdir/results/asap7/kdir/$variant/6_final.odb"
gds   = "build/kdir/results/asap7/kdir/$variant/6_final.gds"

[timing]
depth_derates = "the kdir_slice timing views are written under the slice's own 5% derates, the late one in every delay arc, so the top derates those arcs 1.0001 late (write_sdc drops a factor of one) and 0.95/1.05 early, and adds none to the check arcs"

# Scan shift runs every port at 10 ns with the same shares of the period as
# the functional budgets: 65% outside for the mesh ports, 45% for the ring.
[[timing.port]]
name       = "mesh*"
modes      = ["shift"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "ring_in_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "ring_out_*"
modes      = ["shift"]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Clocks, resets and test ports
[[timing.port]]
name       = "*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "kdir_slice"
lef  = "build/kdir_slice/results/asap7/kdir_slice/$slice_variant/kdir_slice.lef"
gds  = "build/kdir_slice/results/asap7/kdir_slice/$slice_variant/6_final.gds"
lib  = { slow = "build/kdir_slice/results/asap7/kdir_slice/$slice_variant/kdir_slice_slow.lib", fast = "build/kdir_slice/results/asap7/kdir_slice/$slice_variant/kdir_slice_fast.lib", typical = "build/kdir_slice/results/asap7/kdir_slice/$slice_variant/kdir_slice_typical.lib" }
# The slice's own whole run (make signoff-slice)
report = "build/signoff-runs/slice-$slice_variant/report.json"

[[mode]]
name = "func"
sdc  = ["flow/kdir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kdir_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock domain crossings between clk and ring_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_fatal", "core_ready", "u_mask_core.core_epoch", "u_mask_core.core_loaded", "u_mask_core.pull_acknowledge", "u_mask_core.push_acknowledge", "u_ring_node.pull_request", "u_ring_node.push_request"]
reason = "status levels, the core's loaded level and epoch and the request and acknowledge levels of the mask push and pull handshakes, each into a two-stage kdir_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage1_q"]
reason = "the core reset pin is asserted asynchronously and enters its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage1_q"]
reason = "the ring reset pin is asserted asynchronously and enters its own two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.push_epoch", "u_ring_node.push_masks"]
to     = ["u_mask_core.core_epoch", "u_mask_core.home_masks", "u_mask_core.pull_masks"]
reason = "the ring side holds its masks and epoch steady from the push request until the acknowledge, and the core side loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_mask_core.home_masks", "u_mask_core.pull_masks"]
to     = ["u_ring_node.masks_q"]
reason = "the core copies have no reset and change only on a push, which the ring side never starts while its pull is open, so they are steady from the pull request until the acknowledge; the ring side loads them only on the synchronised acknowledge"

# The slices' reset pins serve both of their clocks. Inside the slice the
# other domain takes each reset only through two-stage synchronisers, which
# the slice's own crossing check traces; here the pin ends the search.
[[crossing]]
scheme = "other"
from   = ["u_core_reset.reset", "u_ring_reset.reset"]
to     = ["u_slice*.core_reset", "u_slice*.ring_reset"]
reason = "each synchronised reset enters the slices as a register output of its own clock; the slice synchronises it into its other clock"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the stitch drives the slices' scan inputs, which the RTL ties low, from the top's chain segments"

[[allow]]
what   = "unread_input"
names  = [
  "mesh*_req_flit[53]", "mesh*_req_flit[54]", "mesh*_req_flit[55]",
  "mesh*_req_flit[56]", "mesh*_req_flit[57]", "mesh*_req_flit[58]",
  "mesh*_req_flit[59]", "mesh*_req_flit[60]", "mesh*_req_flit[61]",
  "mesh*_req_flit[62]", "mesh*_req_flit[63]", "mesh*_req_flit[64]",
  "mesh*_req_flit[65]", "mesh*_req_flit[66]", "mesh*_req_flit[67]",
  "mesh*_req_flit[68]", "mesh*_req_flit[69]", "mesh*_req_flit[70]",
  "mesh*_req_flit[71]", "mesh*_req_flit[72]", "mesh*_req_flit[73]",
  "mesh*_req_flit[74]", "mesh*_req_flit[75]", "mesh*_req_flit[76]",
  "mesh*_req_flit[77]", "mesh*_req_flit[78]", "mesh*_req_flit[79]"
]
reason = "bits 79:53 of a request flit are reserved and ignored (interface specification, section 3.1)"

[[allow]]
what   = "constant_output"
names  = [
  "mesh*_rsp_flit[91]", "mesh*_rsp_flit[92]", "mesh*_rsp_flit[93]",
  "mesh*_rsp_flit[94]", "mesh*_rsp_flit[95]", "mesh*_rsp_flit[96]",
  "mesh*_rsp_flit[97]", "mesh*_rsp_flit[98]", "mesh*_rsp_flit[99]",
  "mesh*_rsp_flit[100]", "mesh*_rsp_flit[101]", "mesh*_rsp_flit[102]",
  "mesh*_rsp_flit[103]", "mesh*_rsp_flit[104]", "mesh*_rsp_flit[105]",
  "mesh*_rsp_flit[106]", "mesh*_rsp_flit[107]", "mesh*_rsp_flit[108]",
  "mesh*_rsp_flit[109]", "mesh*_rsp_flit[110]", "mesh*_rsp_flit[111]"
]
reason = "bits 111:91 of a response flit are reserved and driven to zero (interface specification, section 3.2)"

# The dispatcher's own checks of its slice queue run in simulation only, and
# each arm below marks a broken invariant that its assertions report.
[[coverage.exclude]]
module = "kdir_dispatch"
text   = ["if (queue_older_q[entry][other] == other_older[entry])", "if (!queue_fresh_q[entry] && !queue_same_q[entry][other])", "if (leaving)", "end else if (queue_older_q[entry][other] && !queue_fresh_q[entry] && queue_same_q[entry][other]) begin", "if (!queue_fresh_q[entry] && !queue_placed_q[entry][place])", "end else if (!queue_fresh_q[entry] && queue_placed_q[entry][place]) begin"]
reason = "simulation-only checks of the slice queue's ages and line relations (ifndef SYNTHESIS); each arm marks a broken invariant, which the assertions report, so no passing run reaches it"
