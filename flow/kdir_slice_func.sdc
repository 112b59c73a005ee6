# ============================================================================
# kdir_slice_func.sdc
# Slice partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# The partition's timing views are written under these derates as well, so
# their check and delay arcs carry the slice's own OCV.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x64 has a typical view only, so it carries twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves both test inputs free (KDIR_IN_FLOW), so that it buffers their nets and
# repairs hold on the shift paths as well.
if {![info exists ::env(KDIR_IN_FLOW)]} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the clock gates' test bypass is off
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
# Left out of timing views, since write_timing_model adds it into every arc
if {![info exists ::env(KDIR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The flow builds and repairs clock nets to a tighter slew than the
# platform's, so that the typical corner stays under 60 ps at the clock pins.
if {[info exists ::env(KDIR_IN_FLOW)]} {
  set_max_transition -clock_path 60 [all_clocks]
}

# The flow splits nets of more than 32 loads. One select net of 100 loads
# in an 8 um cluster reached 390 ps of slew once routed, 70 ps over the
# limit, where placement repair had estimated it within (run 41).
if {[info exists ::env(KDIR_IN_FLOW)]} {
  set_max_fanout 32 [current_design]
}

# ----------------------------------------------------------------------------
# Core interfaces (clk)
# ----------------------------------------------------------------------------
# The top's wiring and registers take 55% of the period outside the slice.
set outside     [at_mean_arrival clk]
set slice_share 647

set home_inputs   [get_ports -filter "direction == input"  home_*]
set home_outputs  [get_ports -filter "direction == output" {home_* victim_*}]
set spill_inputs  [get_ports -filter "direction == input"  spill_*]
set spill_outputs [get_ports -filter "direction == output" {spill_* displaced_*}]
set status        [get_ports {slice_ready slice_fatal}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$outside -max $slice_share [concat $home_inputs $spill_inputs [get_ports core_reset] $core_scan_in]
set_input_delay  {*}$outside -min 0            [concat $home_inputs $spill_inputs [get_ports core_reset] $core_scan_in]
set_output_delay {*}$outside -max $slice_share [concat $home_outputs $spill_outputs $status $core_scan_out]
set_output_delay {*}$outside -min 0            [concat $home_outputs $spill_outputs $status $core_scan_out]

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------
set outside    [at_mean_arrival ring_clk]
set ring_share [expr {0.55 * $ring_period}]

set ring_inputs  [get_ports {ring_in_* ring_node* ring_reload scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]

set_input_delay  {*}$outside -max $ring_share $ring_inputs
set_input_delay  {*}$outside -min 0           $ring_inputs

# ring_reset also feeds a core domain synchroniser. It takes 55% of the
# 1176 ps crossing bound outside, so the crossing holds its bound end to end.
set_input_delay  {*}$outside -max 647 [get_ports ring_reset]
set_input_delay  {*}$outside -min 0   [get_ports ring_reset]
set_output_delay {*}$outside -max $ring_share $ring_outputs
set_output_delay {*}$outside -min 0           $ring_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing ends on a synchroniser or on
# a holding register qualified by a synchronised handshake, so only its data
# delay is bounded, to one core period, so that it settles before the
# handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for the same reason
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
