# ============================================================================
# model_timing.tcl : port slacks of one level's model or netlist
# ============================================================================

set view    $::env(VIEW)
set level   $::env(LEVEL)
set corner  $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set results [open $reports/results.txt w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc fail {reason} {
  puts "MODEL FAIL: $reason"
  result fail $reason
  close $::results
  exit 1
}

# ---------------------------------------------------------------- inputs
# A flat session reads the tiles' netlist and SPEF. A view session reads
# the tiles' models, as sign-off does.
if {$view eq "model"} {
  set inputs [list Liberty $::env(LIBERTY) harness $::env(HARNESS) SDC $::env(SDC)]
} else {
  set inputs [list SDC $::env(SDC) SPEF $::env(SPEF)]
  foreach netlist $::env(NETLISTS) {
    lappend inputs netlist $netlist
  }
  if {$::env(TILE_SPEF) ne ""} {
    lappend inputs "tile SPEF" $::env(TILE_SPEF)
  }
  if {$::env(TILE_LIBERTY) ne ""} {
    lappend inputs "tile Liberty" $::env(TILE_LIBERTY)
  }
}
foreach {name path} $inputs {
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
}

source $::env(FLOW_DIR)/common/platform.tcl
set libraries [platform_liberty $corner $::env(VTS)]
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty $library is missing"
  }
}

# ---------------------------------------------------------------- libraries and design
# The FF RVT SIMPLE library groups its XOR and half adder arcs unlike the
# other corners, which OpenSTA reports cell by cell.
suppress_msg 1111 1212

# A view session reads the clock gates as the flow and sign-off do, so that
# a gate whose test enable is held at 1 in shift passes its rising edge
# (platform_read_gates). The other sessions time func alone.
if {$view eq "view"} {
  define_corners $corner
}
foreach library $libraries {
  if {$view eq "view" && [string match *_SEQ_* [file tail $library]]} {
    platform_read_gates $corner $library
  } else {
    read_liberty $library
  }
}

if {$view eq "model"} {
  if {[catch {read_liberty $::env(LIBERTY)} message]} {
    fail "the model $::env(LIBERTY) does not read: $message"
  }
  read_verilog $::env(HARNESS)
  if {[catch {link_design -no_black_boxes ${level}_harness} message] || !$message} {
    fail "the harness of $level does not link to the model"
  }
} else {
  if {$::env(TILE_LIBERTY) ne "" && [catch {read_liberty $::env(TILE_LIBERTY)} message]} {
    fail "the tile's model $::env(TILE_LIBERTY) does not read: $message"
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  if {[catch {link_design -no_black_boxes $level} message] || !$message} {
    fail "$level does not link with every cell bound (see the module warnings above)"
  }

  # The level's SPEF goes first, and each tile copy's SPEF then adds its
  # side of the nets that cross the tile's edge.
  read_spef $::env(SPEF)
  set copies 0
  if {$::env(TILE_SPEF) ne ""} {
    foreach instance [get_cells -filter "ref_name == whitby_tile" *] {
      read_spef -path [get_full_name $instance] $::env(TILE_SPEF)
      incr copies
    }
    if {$copies != $::env(TILES)} {
      fail "$copies tile copies read their SPEF, $::env(TILES) expected"
    }
  }
  result copies $copies

  # A driver that joins no net (the trees' dummy loads) has nothing to
  # annotate, nor has a tile model's output without a load (the last tile's
  # activation outputs in a view session).
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set missing 0
  set section ""
  set file [open $reports/annotation.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        incr missing
      } elseif {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]]} {
          incr missing
        }
      } else {
        set net [[get_pins $name] net]
        if {$net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
          incr missing
        }
      }
    } elseif {![regexp {^  \S} $line]} {
      close $file
      fail "unparsed line in $reports/annotation.txt: $line"
    }
  }
  close $file
  if {$missing} {
    fail "$missing drivers without parasitics (see $reports/annotation.txt)"
  }
}

# ---------------------------------------------------------------- constraints
# A view session reads the hand-off view as written. The others read the
# level's constraints with every port delay at 0 from the ideal clock edge,
# so that each port's slack reads the model's arcs directly.
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "the constraints $::env(SDC) do not apply: $message"
}
if {![llength [all_clocks]]} {
  fail "no clock in $::env(SDC)"
}

# ---------------------------------------------------------------- view slacks
# The view is timed with sign-off's own settings, and the SPEF is read again
# because the view's loads come after the first reading.
if {$view eq "view"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(SPEF)

  foreach check {max min} report {setup hold} {
    set slack [sta::worst_slack -$check]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      fail "no $report check in $::env(SDC)"
    }
    set worst ""
    foreach end [find_timing_paths -path_delay $check] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    result worst $check [format %.3f $slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/$report.txt
  }
  result done
  close $results
  puts "MODEL SESSION DONE: $view $level $corner"
  exit 0
}

# ---------------------------------------------------------------- port slacks
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] 1
  }
}

proc slack_value {port property} {
  set slack [get_property $port $property]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    return INF
  }
  return [format %.3f $slack]
}

set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $sources $name] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  set direction [get_property $port direction]
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [slack_value $port $property]
  }
  result port $name $direction {*}$slacks
  incr count
}
if {!$count} {
  fail "no port besides the clocks"
}

if {$view eq "flat"} {
  report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 20 \
    -format full_clock_expanded -digits 2 > $reports/input_hold.txt
  report_checks -path_delay max -to [all_outputs] -group_path_count 20 \
    -format full_clock_expanded -digits 2 > $reports/output_setup.txt
}

result done
close $results
puts "MODEL SESSION DONE: $view $level $corner"
