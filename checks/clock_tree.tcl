# ============================================================================
# clock_tree.tcl : top clock insertion, tile skew and control balance
# ============================================================================

# Without ROLE this session runs a tile and a top session per corner, each
# with one corner loaded, and judges their figures.
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "judge"}]

proc result {args} {
  set file [open $::env(RESULTS) a]
  puts $file [join $args " "]
  close $file
}

proc session_fail {reason} {
  puts "CLOCK TREE FAIL: $reason"
  result fail $reason
  exit 1
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# A driver on the clock network that the parasitics leave out, wholly or in
# part, would time its net as ideal. Cell outputs that join no net (the
# tree's dummy loads) are left aside.
proc check_clock_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set missed {}
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        session_fail "driver $name of report_parasitic_annotation is not found"
      }
      set open [expr {[string first / $name] >= 0 && [$pin net] eq "NULL"}]
      if {!$open && [sta::is_clock $pin]} {
        lappend missed "$name ($section)"
      }
    } elseif {![regexp {^  \S} $line] || $section ne "partial"} {
      session_fail "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {$section eq ""} {
    session_fail "report_parasitic_annotation gave no summary"
  }
  if {[llength $missed]} {
    session_fail "[llength $missed] clock drivers without parasitics: [join [lrange $missed 0 4] {, }]"
  }
}

# The mean latency of a clock at the session's registers, leaving out the
# macros, and its spread, from the same figures that the port budgets use
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner $::env(CORNER)
  if {![dict size $pins] || ![dict exists $means $corner]} {
    session_fail "$clock reaches no register with a propagated arrival"
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  return [list [dict size $pins] [ps [dict get $means $corner]] [ps [tcl::mathfunc::min {*}$times]] \
    [ps [tcl::mathfunc::max {*}$times]]]
}

# ---------------------------------------------------------------- tile session
if {$role eq "tile"} {
  source $::env(FLOW_DIR)/common/platform.tcl
  set_thread_count $::env(THREADS)
  platform_read $::env(CORNER) $::env(VTS)
  read_db $::env(TILE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  platform_parasitics
  read_spef $::env(TILE_SPEF)
  check_clock_annotation

  lassign [register_arrivals clk] count mean low high
  result tile_registers $count
  result tile_latency $mean
  result complete
  exit 0
}

# ---------------------------------------------------------------- top session
if {$role eq "top"} {
  source $::env(FLOW_DIR)/common/platform.tcl
  set_thread_count $::env(THREADS)
  set corner $::env(CORNER)
  platform_read $corner $::env(VTS)
  read_lef $::env(TILE_LEF)
  read_liberty -corner $corner $::env(TILE_LIB)
  read_db $::env(TOP_DB)

  # ------------------------------------------------------------ parasitics
  # The estimate routes globally on the top flow's layers, as its clock and
  # routing stages do, because a placement estimate would put the trunk on
  # thin layers. The parasitics are set again after the SDC's loads.
  set estimate [expr {$::env(ESTIMATE) eq "1"}]
  proc parasitics {} {
    if {$::estimate} {
      estimate_parasitics -global_routing
    } else {
      read_spef $::env(TOP_SPEF)
    }
  }
  if {$estimate} {
    platform_parasitics
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -allow_congestion
  }
  parasitics
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  parasitics
  set_propagated_clock [all_clocks]
  check_clock_annotation

  # ------------------------------------------------------------ tile pins
  # Each pin's arrival is taken midway between its early and late figure,
  # as sign-off takes a register's latency under the derates.
  set tiles {}
  foreach cell [get_cells -filter "ref_name == whitby_tile" *] {
    set name [get_full_name $cell]
    if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> k]} {
      session_fail "tile instance $name is not named g_tile\[k\].u_tile"
    }
    dict set tiles $k $cell
  }
  if {[dict size $tiles] != $::env(TILES)} {
    session_fail "[dict size $tiles] tile instances, $::env(TILES) expected"
  }
  for {set k 0} {$k < $::env(TILES)} {incr k} {
    if {![dict exists $tiles $k]} {
      session_fail "tile instance g_tile\[$k\].u_tile is not found"
    }
    set pin [get_pins -quiet -of_objects [dict get $tiles $k] -filter "name == clk"]
    set label "g_tile\[$k\].u_tile/clk"
    if {[llength $pin] != 1} {
      session_fail "tile clock pin $label is not found"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      session_fail "tile clock pin $label is not connected"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
      session_fail "tile clock pin $label is not reached by clk alone"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      session_fail "tile clock pin $label has no clk arrival ($early, $late)"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver [expr {[llength $drivers] == 1 ? [get_full_name [get_cells -of_objects $drivers]] : "-"}]
    result pin $k $driver [format %.2f [expr {($early + $late) / 2.0}]]
  }

  # ------------------------------------------------------------ registers
  # The top's own registers on clk are the control region's, with a few of
  # its edge registers spilled into channel 0.
  result control {*}[register_arrivals clk]
  result ring {*}[register_arrivals ring_clk]
  result complete
  exit 0
}

# ---------------------------------------------------------------- judge
set out $::env(OUT)
set report_path $out.txt
file mkdir $out
file delete -force $report_path
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "CLOCK TREE FAIL: $text"
}

proc finish {lines} {
  set file [open $::report_path w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  if {[llength $::problems]} {
    foreach text $::problems {
      puts $file "CLOCK TREE FAIL: $text"
    }
    set verdict "CLOCK TREE FAIL: [llength $::problems] misses"
  } else {
    set verdict "CLOCK TREE PASS"
  }
  puts $verdict
  puts $file $verdict
  close $file
  exit [expr {[llength $::problems] != 0}]
}

# ---------------------------------------------------------------- inputs
set corners $::env(CORNERS)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
if {!$estimate && (![info exists ::env(TOP_SPEF_PREFIX)] || $::env(TOP_SPEF_PREFIX) eq "")} {
  problem "no top SPEF prefix given, and ESTIMATE is not 1"
  finish {}
}
set inputs [list "top database" $::env(TOP_DB) "tile database" $::env(TILE_DB) "tile LEF" $::env(TILE_LEF) \
  "top SDC" $::env(TOP_SDC) "tile SDC" $::env(TILE_SDC) "package" $::env(PACKAGE)]
foreach corner $corners {
  lappend inputs "tile SPEF $corner" $::env(TILE_SPEF_PREFIX)_$corner.spef "tile Liberty $corner" $::env(TILE_LIB_PREFIX)_$corner.lib
  if {!$estimate} {
    lappend inputs "top SPEF $corner" $::env(TOP_SPEF_PREFIX)_$corner.spef
  }
}
foreach {name path} $inputs {
  if {![file isfile $path]} {
    problem "$name $path is missing"
  }
}
foreach name {SPREAD_PS MATCH_PS TIMEOUT THREADS} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    problem "$name '$::env($name)' is not a positive number"
  }
}
if {[llength $problems]} {
  finish {}
}
set package [open $::env(PACKAGE)]
if {![regexp {localparam\s+int\s+TILES\s*=\s*(\d+)\s*;} [read $package] -> tiles]} {
  problem "no TILES in $::env(PACKAGE)"
  finish {}
}
close $package

# ---------------------------------------------------------------- sessions
proc run_session {role corner environment} {
  set results $::out/${role}_$corner.txt
  set log $::out/${role}_$corner.log
  file delete -force $results
  set assignments [list ROLE=$role CORNER=$corner RESULTS=$results]
  foreach {name value} $environment {
    lappend assignments $name=$value
  }
  set status [catch {exec env {*}$assignments timeout $::env(TIMEOUT) \
    openroad -threads $::env(THREADS) -no_splash -exit [info script] >& $log} message options]

  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
  }
  if {$code == 124} {
    problem "$role session at $corner timed out after $::env(TIMEOUT) s (see $log)"
    return {}
  }
  if {![file exists $results]} {
    problem "$role session at $corner wrote no results, exit $code (see $log)"
    return {}
  }
  set file [open $results]
  set lines [split [string trim [read $file]] \n]
  close $file
  set figures {}
  set complete 0
  set failed 0
  foreach line $lines {
    set key [lindex $line 0]
    set values [lrange $line 1 end]
    switch -- $key {
      fail {
        set failed 1
        problem "$role session at $corner: [join $values]"
      }
      complete {
        set complete 1
      }
      pin {
        lassign $values k driver arrival
        if {[llength $values] != 3 || ![string is integer -strict $k] || ![string is double -strict $arrival]} {
          problem "unparsed line in $results: $line"
        } else {
          dict set figures pin $k [list $driver $arrival]
        }
      }
      tile_latency - tile_registers - control - ring {
        set numbers [expr {$key in {control ring} ? 4 : 1}]
        if {[llength $values] != $numbers || [lsearch -not [lmap v $values {string is double -strict $v}] 1] >= 0} {
          problem "unparsed line in $results: $line"
        } else {
          dict set figures $key $values
        }
      }
      default {
        problem "unparsed line in $results: $line"
      }
    }
  }
  if {!$complete || $status} {
    if {!$failed} {
      problem "$role session at $corner did not complete, exit $code (see $log)"
    }
    return {}
  }
  return $figures
}

set common [list FLOW_DIR $::env(FLOW_DIR) VTS $::env(VTS) TILES $tiles]
set figures {}
foreach corner $corners {
  dict set figures $corner tile [run_session tile $corner [concat $common [list \
    TILE_DB $::env(TILE_DB) TILE_SDC $::env(TILE_SDC) TILE_SPEF $::env(TILE_SPEF_PREFIX)_$corner.spef]]]
  dict set figures $corner top [run_session top $corner [concat $common [list \
    TOP_DB $::env(TOP_DB) TOP_SDC $::env(TOP_SDC) TILE_LEF $::env(TILE_LEF) TILE_LIB $::env(TILE_LIB_PREFIX)_$corner.lib \
    ESTIMATE $estimate TOP_SPEF [expr {$estimate ? "" : "$::env(TOP_SPEF_PREFIX)_$corner.spef"}]]]]
}

# ---------------------------------------------------------------- figures
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set spread_limit $::env(SPREAD_PS)
set match_limit $::env(MATCH_PS)
set stage [file rootname [file tail $::env(TOP_DB)]]
set lines [list "clock tree of whitby_top at $stage[expr {$estimate ? " (estimate, not a sign-off result)" : ""}]" ""]
lappend lines [format "%-18s %s" "top database" $::env(TOP_DB)]
lappend lines [format "%-18s %s" "top parasitics" \
  [expr {$estimate ? "estimated from a global route (signals M2-M7, clock M4-M7)" : "$::env(TOP_SPEF_PREFIX)_<corner>.spef"}]]
lappend lines [format "%-18s %s" "tile database" "$::env(TILE_DB), $::env(TILE_SPEF_PREFIX)_<corner>.spef"]
lappend lines [format "%-18s %s" "tile Liberty" "$::env(TILE_LIB_PREFIX)_<corner>.lib"]
lappend lines [format "%-18s %s" "constraints" "$::env(TOP_SDC), $::env(TILE_SDC)"]
lappend lines [format "%-18s %s" "limits" "tile pin spread $spread_limit ps, control match +/-$match_limit ps"]
lappend lines ""

set complete 1
foreach corner $corners {
  foreach level {tile top} keys {{tile_latency tile_registers} {pin control ring}} {
    foreach key $keys {
      if {![dict exists $figures $corner $level $key]} {
        set complete 0
      }
    }
  }
  if {$complete && [dict size [dict get $figures $corner top pin]] != $tiles} {
    problem "$corner: [dict size [dict get $figures $corner top pin]] tile clock pins reported, $tiles expected"
    set complete 0
  }
}
if {!$complete} {
  finish $lines
}

# ---------------------------------------------------------------- tile pins
lappend lines "clk arrival at the tile clock pins (ps)"
set header [format "%-6s %-12s" tile driver]
foreach corner $corners {
  append header [format " %13s" $corner]
}
lappend lines $header
for {set k 0} {$k < $tiles} {incr k} {
  set row [format "%-6d %-12s" $k [lindex [dict get $figures [lindex $corners 0] top pin $k] 0]]
  foreach corner $corners {
    lassign [dict get $figures $corner top pin $k] driver arrival
    append row [format " %13.1f" $arrival]
  }
  lappend lines $row
}

set rows {mean min max spread}
foreach corner $corners {
  set arrivals [lmap {k entry} [dict get $figures $corner top pin] {lindex $entry 1}]
  set pin_mean($corner) [mean $arrivals]
  set pin_min [tcl::mathfunc::min {*}$arrivals]
  set pin_max [tcl::mathfunc::max {*}$arrivals]
  set value($corner,mean) $pin_mean($corner)
  set value($corner,min) $pin_min
  set value($corner,max) $pin_max
  set value($corner,spread) [expr {$pin_max - $pin_min}]
  if {$value($corner,spread) > $spread_limit} {
    set order [lsort -real -index 1 [lmap {k entry} [dict get $figures $corner top pin] {list $k [lindex $entry 1]}]]
    problem [format "%s tile clock pin spread %.1f ps over the limit of %s ps (earliest g_tile\[%d\], latest g_tile\[%d\])" \
      $corner $value($corner,spread) $spread_limit [lindex $order 0 0] [lindex $order end 0]]
  }
}
foreach row $rows {
  set text [format "%-19s" $row]
  foreach corner $corners {
    append text [format " %13.1f" $value($corner,$row)]
  }
  lappend lines $text
}
set text [format "%-19s" "spread limit"]
foreach corner $corners {
  append text [format " %13s" [expr {$value($corner,spread) <= $spread_limit ? "pass" : "FAIL"}]]
}
lappend lines "$text   (at most $spread_limit ps)" ""

# ---------------------------------------------------------------- control region
lappend lines "clk arrival at the top's own registers against the tiles' registers (ps)"
set header [format "%-36s" ""]
foreach corner $corners {
  append header [format " %13s" $corner]
}
lappend lines $header
foreach corner $corners {
  lassign [dict get $figures $corner top control] count control_mean control_min control_max
  set latency [lindex [dict get $figures $corner tile tile_latency] 0]
  set value($corner,count) $count
  set value($corner,control_mean) $control_mean
  set value($corner,control_range) [format "%.1f-%.1f" $control_min $control_max]
  set value($corner,latency) $latency
  set value($corner,tile_count) [lindex [dict get $figures $corner tile tile_registers] 0]
  set value($corner,target) [expr {$pin_mean($corner) + $latency}]
  set value($corner,match) [expr {$control_mean - $value($corner,target)}]
  set value($corner,furthest) 0.0
  dict for {k entry} [dict get $figures $corner top pin] {
    set offset [expr {[lindex $entry 1] + $latency - $control_mean}]
    if {abs($offset) > abs($value($corner,furthest))} {
      set value($corner,furthest) $offset
    }
  }
  if {abs($value($corner,match)) > $match_limit} {
    problem [format "%s control region %+.1f ps from the tiles' registers, beyond +/-%s ps" \
      $corner $value($corner,match) $match_limit]
  }
}
foreach {label key form} {
  "top registers on clk"                 count         %13d
  "mean arrival"                         control_mean  %13.1f
  "min to max"                           control_range %13s
  "tile registers (inside one tile)"     tile_count    %13d
  "tile internal latency"                latency       %13.1f
  "tile pin mean + internal latency"     target        %13.1f
  "control - tiles"                      match         %+13.1f
  "furthest tile - control"              furthest      %+13.1f
} {
  set text [format "%-36s" $label]
  foreach corner $corners {
    append text " [format $form $value($corner,$key)]"
  }
  lappend lines $text
}
set text [format "%-36s" "match limit"]
foreach corner $corners {
  append text [format " %13s" [expr {abs($value($corner,match)) <= $match_limit ? "pass" : "FAIL"}]]
}
lappend lines "$text   (within +/-$match_limit ps)" ""

# ---------------------------------------------------------------- ring clock
lappend lines "ring_clk arrival at its registers (ps, no limit)"
lappend lines $header
foreach corner $corners {
  lassign [dict get $figures $corner top ring] count ring_mean ring_min ring_max
  set value($corner,ring_count) $count
  set value($corner,ring_mean) $ring_mean
  set value($corner,ring_range) [format "%.1f-%.1f" $ring_min $ring_max]
  set value($corner,ring_spread) [expr {$ring_max - $ring_min}]
}
foreach {label key form} {
  "registers"   ring_count  %13d
  "mean arrival" ring_mean  %13.1f
  "min to max"  ring_range  %13s
  "spread"      ring_spread %13.1f
} {
  set text [format "%-36s" $label]
  foreach corner $corners {
    append text " [format $form $value($corner,$key)]"
  }
  lappend lines $text
}
lappend lines ""

finish $lines
