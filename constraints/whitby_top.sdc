# ============================================================================
# whitby_top.sdc : slice clocks, modes and port budgets (ps, fF)
# ============================================================================

# The mode file sets whitby_mode to func or shift before sourcing this one.
set shift_mode [expr {$whitby_mode eq "shift"}]

# ---------------------------------------------------------------- clocks
set clk_period      [expr {$shift_mode ? 10000.0 : 1000.0}]
set ring_clk_period [expr {$shift_mode ? 10000.0 : 5000.0}]
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# Scan enable and test mode are static in each mode: 0 in func, 1 in shift.
set_case_analysis $shift_mode [get_ports scan_en]
# Test mode is held with scan enable, so func never sees the reset bypass.
set_case_analysis $shift_mode [get_ports test_mode]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port groups
set weight_inputs  [get_ports {wgt_valid[*] wgt_kind[*] wgt_data[*]}]
set weight_outputs [get_ports {wgt_credit[*] wgt_cb_credit[*]}]
set drain_inputs   [get_ports {res_credit[*]}]
set drain_outputs  [get_ports {res_valid[*] res_data[*]}]
set act_inputs     [get_ports {act_valid act_data[*]}]
set act_outputs    [get_ports act_ready]
set ring_inputs    [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs   [get_ports {ring_out_valid ring_out_data[*]}]

# Scan bits 0 to 265 shift on clk (16 tiles of 16 chains, then the top's
# 10); bits 266 and 267 are the top's two ring_clk chains.
set clk_scan_inputs   {}
set clk_scan_outputs  {}
set ring_scan_inputs  {}
set ring_scan_outputs {}
for {set bit 0} {$bit < 268} {incr bit} {
  if {$bit < 266} {
    lappend clk_scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$bit\]"]
  } else {
    lappend ring_scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend ring_scan_outputs [get_ports "scan_out\[$bit\]"]
  }
}

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
# The flat timing check reads the tiles flat, so it names in port_reference
# the register that this file picks with the tiles by their Liberty views.
# Every other reader leaves the array unset.
if {[info exists ::port_reference(clk)]} {
  set core_outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
} else {
  set core_outside [at_mean_arrival clk]
}
if {[info exists ::port_reference(ring_clk)]} {
  set ring_outside [list -clock ring_clk -reference_pin [get_pins $::port_reference(ring_clk)]]
} else {
  set ring_outside [at_mean_arrival ring_clk]
}

if {!$shift_mode} {
  set_input_delay  {*}$core_outside -max 350 $weight_inputs
  set_output_delay {*}$core_outside -max 350 $weight_outputs
  set_input_delay  {*}$core_outside -max 400 $drain_inputs
  set_output_delay {*}$core_outside -max 400 $drain_outputs
  set_input_delay  {*}$core_outside -max 550 $act_inputs
  set_output_delay {*}$core_outside -max 500 $act_outputs
  set_input_delay  {*}$ring_outside -max 2500 $ring_inputs
  set_output_delay {*}$ring_outside -max 2500 $ring_outputs

  # The scan ports carry no data in func, but they are timed at the shift
  # share of their clock's period so that no endpoint is left unconstrained.
  set_input_delay  {*}$core_outside -max 400  $clk_scan_inputs
  set_output_delay {*}$core_outside -max 400  $clk_scan_outputs
  set_input_delay  {*}$ring_outside -max 2000 $ring_scan_inputs
  set_output_delay {*}$ring_outside -max 2000 $ring_scan_outputs
} else {
  set core_inputs [concat $weight_inputs $drain_inputs $act_inputs $clk_scan_inputs [get_ports rst_n]]
  set core_outputs [concat $weight_outputs $drain_outputs $act_outputs $clk_scan_outputs]
  set ring_port_inputs [concat $ring_inputs $ring_scan_inputs [get_ports ring_rst_n]]
  set ring_port_outputs [concat $ring_outputs $ring_scan_outputs]
  set_input_delay  {*}$core_outside -max 4000 $core_inputs
  set_output_delay {*}$core_outside -max 4000 $core_outputs
  set_input_delay  {*}$ring_outside -max 4000 $ring_port_inputs
  set_output_delay {*}$ring_outside -max 4000 $ring_port_outputs
  set_input_delay  {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay  {*}$ring_outside -min 0 [get_ports ring_rst_n]
}

# hold: data may change right at the mean clock arrival
set_input_delay  {*}$core_outside -min 0 [concat $weight_inputs $drain_inputs $act_inputs $clk_scan_inputs]
set_output_delay {*}$core_outside -min 0 [concat $weight_outputs $drain_outputs $act_outputs $clk_scan_outputs]
set_input_delay  {*}$ring_outside -min 0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $ring_scan_outputs]

# ---------------------------------------------------------------- resets
if {!$shift_mode} {
  # rst_n and ring_rst_n are asynchronous at the pins and enter only their
  # two-flop synchronizers in func, so the path is bounded, not timed.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  # A synchronizer's first stage may miss an edge by a cycle, so no hold check.
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# ---------------------------------------------------------------- crossings
# clk and ring_clk are asynchronous. Every crossing is a two-flop
# synchronizer or data held under a synchronized handshake, so each path is
# bounded to one core period instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer absorbs any hold miss across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
