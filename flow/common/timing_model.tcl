# ============================================================================
# timing_model.tcl : port timing of one level and corner for its model
# ============================================================================

set design  $::env(DESIGN)
set corner  $::env(CORNER)
set measure [open $::env(MEASURES) w]

proc fail {reason} {
  puts "TIMING MODEL FAIL: $reason"
  exit 1
}

# ---------------------------------------------------------------- libraries and netlists
source $::env(FLOW_DIR)/common/platform.tcl
# The FF RVT SIMPLE library groups its XOR and half adder arcs unlike the
# other corners, which OpenSTA reports cell by cell.
suppress_msg 1111 1212
foreach library [platform_liberty $corner $::env(VTS)] {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $design} message] || !$message} {
  fail "$design does not link with every cell bound"
}

# ---------------------------------------------------------------- parasitics
# The level's SPEF goes first. Each tile copy's SPEF then adds its side of
# the nets that cross the tile's edge.
proc read_parasitics {} {
  read_spef $::env(SPEF)
  if {$::env(TILE_SPEF) eq ""} {
    return
  }
  set copies 0
  foreach instance [get_cells -filter "ref_name == whitby_tile" *] {
    read_spef -path [get_full_name $instance] $::env(TILE_SPEF)
    incr copies
  }
  if {$copies != $::env(TILES)} {
    fail "$copies tile copies read their SPEF, $::env(TILES) expected"
  }
}
read_parasitics

# ---------------------------------------------------------------- constraints
# The hand-off SDC with every port delay at 0 from the ideal clock edge and
# without its reference pins, uncertainty, drivers and loads. Uncertainty
# and the port's environment belong to the model's user, and the slews and
# loads are swept below.
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines {}
set port_clocks {}
foreach line [split $text "\n"] {
  if {[regexp {^(set_driving_cell|set_load|set_clock_uncertainty|set_input_transition)\M} $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+\S+\s+(.*)$} $line -> command rest]} {
    regsub {\-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]\s*} $rest {} rest
    set line "$command 0.0 $rest"
  }
  lappend lines $line
}
set constraints [file rootname $::env(MEASURES)].sdc
set file [open $constraints w]
puts $file [join $lines "\n"]
close $file
read_sdc $constraints

set clock_ports {}
foreach clock [all_clocks] {
  set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
  lappend clock_ports $port
  puts $measure "clock [get_property $clock name] [get_full_name $port] [get_property $clock period]"
}
# Inputs held by case analysis carry no arc.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
    lappend data_inputs $port
  }
}

# ---------------------------------------------------------------- raw model
# write_timing_model gives the pins, their capacitance, the arcs and the
# clock tree latency. The arcs' values are replaced from the sweeps below.
set_input_transition [lindex $::env(INPUT_SLEWS) 0] $data_inputs
set_input_transition [lindex $::env(CLOCK_SLEWS) 0] $clock_ports
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(RAW)

# ---------------------------------------------------------------- bounded inputs
# An input whose path ends at a set_max_delay (the resets) is held to that
# bound, not to its clock's period, which the setup arc counts from. Each
# input's own clock goes to the measures too, so that an input whose arc
# lands on another clock is found.
set named {}
foreach line $lines {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock port]} {
    dict set port_clocks $port $clock
  }
  if {[regexp {^set_max_delay } $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend named $port
    }
  }
}
dict for {port clock} $port_clocks {
  puts $measure "port_clock $port $clock"
}
foreach name [lsort -unique $named] {
  set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
  if {$path_end ne "" && [$path_end is_path_delay]} {
    set bound [expr {[sta::time_sta_ui [$path_end data_required_time]] + [sta::time_sta_ui [$path_end margin]]}]
    puts $measure "bound $name [format %.4f $bound]"
  }
}

# ---------------------------------------------------------------- input capacitance
# The model lumps each input's wire into its pin capacitance, so a driver
# outside sees more load than the wire's resistance lets it see flat. Early
# paths therefore read the pins alone, without the wire.
foreach port [concat $clock_ports $data_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    fail "input [get_full_name $port] has no net of its name"
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $report -> pins]} {
    fail "no pin capacitance in the report of [get_full_name $port]"
  }
  puts $measure "capacitance [get_full_name $port] $pins"
}

# ---------------------------------------------------------------- port slacks
proc slack_values {port properties} {
  set values {}
  foreach property $properties {
    set value [get_property $port $property]
    if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
      lappend values INF
    } else {
      lappend values [format %.4f $value]
    }
  }
  return $values
}

set slacks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set slews  {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}

# Setup and hold at the inputs with the derates, since a check arc is not
# derated where the model is used.
foreach clock_slew $::env(CLOCK_SLEWS) {
  set_input_transition $clock_slew $clock_ports
  foreach input_slew $::env(INPUT_SLEWS) {
    set_input_transition $input_slew $data_inputs
    foreach port $data_inputs {
      puts $measure "input $clock_slew $input_slew [get_full_name $port] [slack_values $port $slacks]"
    }
  }
}

# Clock to output without the derates, since the user derates the model's
# delay arcs as it derates its own cells. OpenSTA keeps a net's reduced
# parasitics from the load that it first saw, so the SPEF is read again
# after each new load.
unset_timing_derate
foreach load $::env(LOADS) {
  set_load $load [all_outputs]
  read_parasitics
  foreach clock_slew $::env(CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_ports
    foreach port [all_outputs] {
      puts $measure "output $clock_slew $load [get_full_name $port] [slack_values $port $slacks] [slack_values $port $slews]"
    }
  }
}

puts $measure done
close $measure
puts "TIMING MODEL MEASURED: $design $corner"
