# ============================================================================
# whitby_tile.sdc : tile clocks, modes and port budgets (ps, fF)
# ============================================================================

# The mode file sets whitby_mode to func or shift before sourcing this one.
set shift_mode [expr {$whitby_mode eq "shift"}]

# ---------------------------------------------------------------- clock
set clk_period [expr {$shift_mode ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# Scan enable and test mode are static in each mode: 0 in func, 1 in shift.
set_case_analysis $shift_mode [get_ports scan_en]
# Test mode is held with scan enable, so func never sees the test paths.
set_case_analysis $shift_mode [get_ports test_mode]

# ---------------------------------------------------------------- drive and load
# Timing models are written without input drivers, because
# write_timing_model would count the driver into every arc of the model.
if {![info exists ::whitby_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port groups
set weight_inputs  [get_ports {wgt_valid wgt_kind wgt_data[*]}]
set weight_outputs [get_ports {wgt_credit wgt_cb_credit}]
set drain_inputs   [get_ports res_credit]
set drain_outputs  [get_ports {res_valid res_data[*]}]
set hop_inputs     [get_ports act_in_*]
set hop_outputs    [get_ports act_out_*]
set control_inputs [get_ports {stall rst_n}]
set status_outputs [get_ports {hold_req cb_full}]
set scan_inputs    [get_ports scan_in[*]]
set scan_outputs   [get_ports scan_out[*]]
set functional_inputs  [concat $weight_inputs $drain_inputs $hop_inputs $control_inputs]
set functional_outputs [concat $weight_outputs $drain_outputs $hop_outputs $status_outputs]

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {!$shift_mode} {
  # The weight port and result drain take the top's budget plus the routed
  # top's worst delay between its port and the tile pin, hold buffers and
  # clock reference offset included, rounded up to 5 ps.
  set_input_delay  {*}$outside -max 475 $weight_inputs
  set_output_delay {*}$outside -max 400 $weight_outputs
  set_input_delay  {*}$outside -max 500 $drain_inputs
  set_output_delay {*}$outside -max 450 $drain_outputs

  # The activation hop is split unevenly: the sending tile has only wire
  # behind its register, the receiving tile the weight pop logic.
  set_input_delay  {*}$outside -max 450 $hop_inputs
  set_output_delay {*}$outside -max 650 $hop_outputs

  # stall broadcast, reset and status to the control region
  set_input_delay  {*}$outside -max 700 $control_inputs
  set_output_delay {*}$outside -max 700 $status_outputs

  # The scan ports carry no data in func. They are timed at 40% of the
  # period, their share in shift, so that no endpoint is left unconstrained.
  set_input_delay  {*}$outside -max 400 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
} else {
  set_input_delay  {*}$outside -max 4000 $functional_inputs
  set_output_delay {*}$outside -max 4000 $functional_outputs
  set_input_delay  {*}$outside -max 4010 $scan_inputs
  set_output_delay {*}$outside -max 4010 $scan_outputs
}

# hold: data may change right at the mean clock arrival
set_input_delay  {*}$outside -min 0 [concat $functional_inputs $scan_inputs]
set_output_delay {*}$outside -min 0 [all_outputs]
