# ============================================================================
# kdir_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/kdir_slice.limits.toml"
design  = "designs/kdir_slice.json"
patience = 3

# The flow variant whose results are judged (KDIR_VARIANT of the flow)
[vars]
variant = "base"

[files]
synth = "build/kdir_slice/results/asap7/kdir_slice/$variant/1_2_yosys.v"
odb   = "build/kdir_slice/results/asap7/kdir_slice/$variant/6_final.odb"
gds   = "build/kdir_slice/results/asap7/kdir_slice/$variant/6_final.gds"

# ring_reset also reaches a core-domain synchroniser under the 1.176 ns
# crossing bound, so the top drives it from a register beside the slice and
# its budget outside is 647 ps of the ring period.
[[timing.port]]
name       = "ring_reset"
input_ns   = [0.0, 0.647]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# core_reset reaches a ring-domain synchroniser under the same bound, so in
# scan shift it keeps the functional 647 ps outside rather than 55% of 10 ns.
[[timing.port]]
name       = "core_reset"
modes      = ["shift"]
input_ns   = [0.0, 0.647]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Port budgets of the partition: the top's wiring and registers take 55% of
# each clock's period outside the slice, until the placed top sets them.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Clock domain crossings between clk and ring_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.core_epoch", "u_config.push_acknowledge", "u_config.snapshot_acknowledge", "u_ring.push_request", "u_ring.snapshot_request"]
reason = "request and acknowledge levels of the push and snapshot handshakes and the core copy's epoch, each into a two-stage kdir_sync; the ring side samples the epoch only during a ring reset, when no push can change it"

[[crossing]]
scheme = "reset"
from   = ["core_reset"]
to     = ["u_ring.u_sync.stage1_q"]
reason = "the core reset clears the ring side's handshake synchronisers through their own two stages"

[[crossing]]
scheme = "reset"
from   = ["ring_reset"]
to     = ["u_config.u_sync.stage1_q"]
reason = "the ring reset clears the core side's handshake synchronisers through their own two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_payload"]
to     = ["u_ring.snapshot_q", "u_ring.way_disable_q"]
reason = "the holding registers load only on capture and have no reset, so they stay steady from the capture until the next synchronised request; the ring side loads them only on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.push_payload"]
to     = ["u_config.core_epoch", "u_config.core_loaded", "u_config.g_arm[*].arm_count_q", "u_config.g_arm[*].done_count_q", "u_config.inject_mask", "u_config.u_config_gate.u_icg.ENA", "u_config.way_disable"]
reason = "configuration held steady from the push request until its acknowledge; the core side loads it only on the synchronised request"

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

# A register whose clock gate opens only on its own load condition, or on a
# reset, takes its else arm only while scan_en holds the gate open. Functional
# use keeps scan_en low, so no functional test reaches these arms.
[[coverage.exclude]]
module = "kdir_slice_core_config"
text   = ["if (config_load) begin", "if (snapshot_arrived) begin"]
reason = "the clock gate opens only on the load condition, so the else arm runs only while scan_en forces the gate open"

[[coverage.exclude]]
module = "kdir_slice_ring_node"
text   = ["if (snapshot_done)", "if (push_start) begin", "else if (ring_in_valid)"]
reason = "the clock gate opens only on the load condition or ring_reset, so the else arm runs only while scan_en forces the gate open"
