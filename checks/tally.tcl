# ============================================================================
# tally.tcl : timing, clock and cell tally of one session
# ============================================================================

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set design whitby_$level
set results [open $::env(RESULTS) w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc fail {reason} {
  puts "TALLY FAIL: $reason"
  result fail $reason
  close $::results
  exit 1
}

proc ps {value} {
  return [format %.2f $value]
}

# ---------------------------------------------------------------- inputs
set inputs [list database $::env(DB) "SPEF $corner" $::env(SPEF) "SDC $mode" $::env(SDC)]
if {$level eq "top"} {
  lappend inputs "tile LEF" $::env(TILE_LEF) "tile Liberty $corner" $::env(TILE_LIB)
}
foreach {name path} $inputs {
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
}

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read $corner $::env(VTS)
if {$level eq "top"} {
  read_lef $::env(TILE_LEF)
  read_liberty -corner $corner $::env(TILE_LIB)
}
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$::env(DB) holds [$block getName], not $design"
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Drivers left out of the SPEF are timed as ideal wires. Drivers without a
# load (the trees' dummy loads, the last tile's activation outputs) are
# counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated 0
set floating 0
set partial 0
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    set loads 0
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net]]
      }
    } else {
      set net [[sta::find_pin $name] net]
      if {$net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      }
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr floating
    }
  } elseif {[regexp {^ (\S+)$} $line] && $section eq "partial"} {
    incr partial
  } elseif {![regexp {^  \S} $line] || $section ne "partial"} {
    fail "unparsed line of report_parasitic_annotation: $line"
  }
}
if {$section eq ""} {
  fail "report_parasitic_annotation gave no summary"
}
result annotation $unannotated $partial $floating

# ---------------------------------------------------------------- timing
result summary [ps [sta::worst_slack -max]] [ps [sta::total_negative_slack -max]] \
  [ps [sta::worst_slack -min]] [ps [sta::total_negative_slack -min]]

# A search frees the paths of the one before, so each worst path is read
# out at once: {slack startpoint endpoint}, or empty without a path.
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list [ps [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach check {max min} {
    set path [worst_path -path_group [list $group] -path_delay $check]
    if {[llength $path]} {
      result group [string map {" " ~} $group] $check {*}$path
    }
  }
}

# ---------------------------------------------------------------- port groups
# The groups of each level's SDC, by port name: inputs, then outputs.
# Clock ports and the static test ports belong to none.
set port_groups(tile) {
  weight         {wgt_valid wgt_kind wgt_data[*]}        {wgt_credit wgt_cb_credit}
  drain          {res_credit}                             {res_valid res_data[*]}
  activation     {act_in_*}                               {act_out_*}
  control/status {stall rst_n}                            {hold_req cb_full}
  scan           {scan_in[*]}                             {scan_out[*]}
}
set port_groups(top) {
  weight         {wgt_valid[*] wgt_kind[*] wgt_data[*]}  {wgt_credit[*] wgt_cb_credit[*]}
  drain          {res_credit[*]}                          {res_valid[*] res_data[*]}
  activation     {act_valid act_data[*]}                  {act_ready}
  ring           {ring_in_valid ring_in_data[*]}          {ring_out_valid ring_out_data[*]}
  scan           {scan_in[*]}                             {scan_out[*]}
  reset          {rst_n ring_rst_n}                       {}
}
set static_ports {scan_en test_mode}

# Budgets are the -max port delays that the SDC sets, port by port.
set file [open $::env(SDC)]
set budgets [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(?:input|output)_delay\s+(\S+)\s.*-max\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> value names]} {
    foreach name $names {
      dict lappend budgets $name $value
    }
  }
}
close $file
if {![dict size $budgets]} {
  fail "the SDC $::env(SDC) sets no -max port delay"
}

# A tile's timing model at the top has a register clock pin, but its
# registers are the tile's own and are counted in the tile's tally.
proc is_macro_pin {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "whitby_tile"}]
}

proc add_register {group pin} {
  if {![is_macro_pin $pin]} {
    dict set ::port_registers $group [get_full_name $pin] $pin
  }
}

set grouped [dict create]
set port_registers [dict create]
foreach {group input_patterns output_patterns} $port_groups($level) {
  foreach direction {in out} patterns [list $input_patterns $output_patterns] {
    if {![llength $patterns]} {
      continue
    }
    set ports {}
    foreach pattern $patterns {
      lappend ports {*}[get_ports -quiet $pattern]
    }
    if {![llength $ports]} {
      fail "port group $group ($direction) matches no port of $design"
    }
    set values {}
    set unbudgeted 0
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $grouped $name]} {
        fail "port $name is in port groups [dict get $grouped $name] and $group"
      }
      dict set grouped $name $group
      if {[dict exists $budgets $name]} {
        lappend values {*}[dict get $budgets $name]
      } else {
        incr unbudgeted
      }
    }
    set low [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
    set high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "-"}]

    # worst setup and hold slack, with the register end of the path
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set figures {}
    foreach check {max min} {
      set path [worst_path $side $ports -path_delay $check]
      if {![llength $path]} {
        lappend figures - -
      } else {
        lappend figures [lindex $path 0] [lindex $path [expr {$direction eq "in" ? 2 : 1}]]
      }
    }
    result port $group $direction [llength $ports] $low $high $unbudgeted {*}$figures

    # registers at the ports, by their clock pins
    if {$direction eq "in"} {
      foreach pin [sta::get_fanout -from $ports -flat -endpoints_only] {
        if {![get_property $pin is_port]} {
          foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            add_register $group $clock_pin
          }
        }
      }
    } else {
      foreach pin [sta::get_fanin -to $ports -flat -startpoints_only] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
          add_register $group $pin
        }
      }
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $grouped $name] && $name ni $static_ports && $name ni $clock_ports} {
    fail "port $name is in no port group"
  }
}

# ---------------------------------------------------------------- clocks
# A pin's insertion delay is taken midway between its early and late
# arrival, as sign-off takes a register's latency under the derates.
proc insertion {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread_result {key name times} {
  set values [dict values $times]
  if {![llength $values]} {
    result $key $name 0 - - - - -
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set order [lsort -real -stride 2 -index 1 $times]
  result $key $name [llength $values] [ps $mean] [ps [lindex $order 1]] [ps [lindex $order end]] \
    [lindex $order 0] [lindex $order end-1]
}

if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set times [dict create]
    foreach pin [all_registers -clock_pins -clock $name] {
      if {[is_macro_pin $pin]} {
        continue
      }
      set time [insertion $pin]
      if {$time eq ""} {
        fail "register clock pin [get_full_name $pin] has no $name arrival"
      }
      dict set times [get_full_name $pin] $time
    }
    if {![dict size $times]} {
      fail "$name reaches no register"
    }
    spread_result clock $name $times

    foreach {group input_patterns output_patterns} $port_groups($level) {
      set times [dict create]
      if {[dict exists $port_registers $group]} {
        dict for {pin_name pin} [dict get $port_registers $group] {
          if {$name ni [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
            continue
          }
          set time [insertion $pin]
          if {$time eq ""} {
            fail "port register clock pin $pin_name has no $name arrival"
          }
          dict set times $pin_name $time
        }
      }
      spread_result registers $group/$name $times
    }
  }

  if {$level eq "top"} {
    set times [dict create]
    foreach cell [get_cells -filter "ref_name == whitby_tile" *] {
      set pin [get_pins -of_objects $cell -filter "name == clk"]
      set time [insertion $pin]
      if {$time eq ""} {
        fail "tile clock pin [get_full_name $pin] has no clk arrival"
      }
      dict set times [get_full_name $pin] $time
    }
    if {![dict size $times]} {
      fail "no tile clock pin found"
    }
    spread_result tile_pins clk $times
  }
}

# ---------------------------------------------------------------- cells
# Taps, fill and decap carry no logic and are left out, as in the Vt check.
if {$::env(CELLS) eq "1"} {
  set counts [dict create]
  set sums [dict create]
  foreach kind {register clock buffer logic} {
    foreach vt {R L SL} {
      dict set counts "$kind $vt" 0
      dict set sums "$kind $vt" 0.0
    }
  }
  set slvt [dict create]
  set areas [dict create]
  set macros 0
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {$master eq "whitby_tile"} {
      incr macros
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      fail "cell $master has no Vt in its name"
    }
    if {![dict exists $areas $master]} {
      set db_master [$db findMaster $master]
      if {$db_master eq "NULL"} {
        fail "no LEF master $master"
      }
      dict set areas $master [expr {[$db_master getWidth] * [$db_master getHeight] / $dbu / $dbu}]
    }

    if {[regexp {^ICG} $master]} {
      set kind clock
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
      set kind register
    } else {
      set kind ""
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          set kind clock
          break
        }
      }
      if {$kind eq ""} {
        set kind [expr {[regexp {^(BUF|INV|HB|CKINV)} $master] ? "buffer" : "logic"}]
      }
    }
    dict incr counts "$kind $vt"
    dict set sums "$kind $vt" [expr {[dict get $sums "$kind $vt"] + [dict get $areas $master]}]
    if {$vt eq "SL"} {
      dict incr slvt "[regsub -all {\d+} [get_full_name $cell] N] $kind $master"
    }
  }
  dict for {key count} $counts {
    result cells {*}$key $count [format %.3f [dict get $sums $key]]
  }
  result macros $macros
  dict for {key count} $slvt {
    result slvt {*}$key $count
  }
}

result done
close $results
