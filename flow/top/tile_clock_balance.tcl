# ============================================================================
# tile_clock_balance.tcl : buffers at the early tile clock pins
# ============================================================================
#
# The top's tree feeds the tiles in pairs from one leaf driver in the
# channel west of the odd tile, so the even tile's pin hangs at the end of a
# wire across its neighbour, and the west half of the strip sits further
# down the trunk than the east. Sign-off's session holds the routed wires,
# so the pins are brought together on them, by one buffer next to each early
# pin. A buffer adds much more delay at SS than at FF, while the wires that
# set the spread scale little between them, so every choice is judged by the
# larger of the two corners' spreads.
#
# The arrivals are read from the extracted parasitics. A buffer takes the
# tile pin's place on the leaf net, whose wires keep their annotation, and
# drives a net of a micron or so, which is read without wire. The cell of
# each buffer is then chosen among the candidates by trying each in place.

proc tile_clock_pins {} {
  set pins {}
  set tiles [llength [get_cells -filter "ref_name == whitby_tile" *]]
  if {$tiles == 0} {
    error "no whitby_tile instance is found"
  }
  for {set k 0} {$k < $tiles} {incr k} {
    set pin [get_pins -quiet "g_tile\\\[$k\\\].u_tile/clk"]
    if {[llength $pin] != 1} {
      error "tile clock pin g_tile\[$k\].u_tile/clk is not found"
    }
    lappend pins $pin
  }
  return $pins
}

# Each pin's arrival at SS and FF in ps, midway between early and late, as
# sign-off takes a register's latency
proc tile_clock_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk SS] || ![dict exists $times clk FF]} {
      error "tile clock pin [get_full_name $pin] has no clk arrival at SS and FF"
    }
    lappend arrivals [list [expr {[dict get $times clk SS] * 1e12}] [expr {[dict get $times clk FF] * 1e12}]]
  }
  return $arrivals
}

# The larger spread of the two corners, and each corner's spread
proc tile_clock_cost {arrivals} {
  set spreads {}
  foreach index {0 1} {
    set times {}
    foreach pair $arrivals {
      lappend times [lindex $pair $index]
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return [list [tcl::mathfunc::max {*}$spreads] {*}$spreads]
}

proc tile_clock_format {arrivals} {
  set out {}
  foreach pair $arrivals {
    lappend out [format %.1f/%.1f {*}$pair]
  }
  return [join $out " "]
}

# One leaf net feeds one or two tile pins, and a leaf driver's load sets
# only its own net's delays, so each leaf net's options are measured on
# their own: a buffer at one pin, at the other, or at both, each with every
# candidate cell. A buffer that is taken out again leaves its leaf net
# without parasitics, so the session's parasitics are read again (REREAD,
# a command) whenever the netlist is back as it came.
proc tile_clock_insert {pin cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {[$box xMin] / double($dbu) - 1.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  regexp {g_tile\[(\d+)\]} [get_full_name $pin] -> k
  set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name tile_clock_$k -net_name tile_clock_${k}_net]
  return [get_full_name $inst]
}

proc tile_clock_remove {pin name net} {
  set out_net [get_nets -of_objects $pin]
  disconnect_pin $out_net $pin
  connect_pin $net $pin
  delete_instance $name
  delete_net $out_net
}

# The cost of an assignment {net option}: the larger spread of the two
# corners, plus a fifth of their sum, which settles ties and lowers the
# smaller one where the larger cannot move; then each corner's spread
proc tile_clock_assignment_cost {groups table assignment} {
  set ss {}
  set ff {}
  foreach group [dict keys $groups] {
    foreach pair [dict get $table $group [dict get $assignment $group]] {
      lappend ss [lindex $pair 0]
      lappend ff [lindex $pair 1]
    }
  }
  set spread_ss [expr {[tcl::mathfunc::max {*}$ss] - [tcl::mathfunc::min {*}$ss]}]
  set spread_ff [expr {[tcl::mathfunc::max {*}$ff] - [tcl::mathfunc::min {*}$ff]}]
  return [list [expr {max($spread_ss, $spread_ff) + 0.2 * ($spread_ss + $spread_ff)}] $spread_ss $spread_ff]
}

# Returns the number of buffers inserted, and writes the table to REPORT.
proc tile_clock_balance {report reread} {
  set candidates {}
  foreach name $::env(TILE_CLOCK_BUFFERS) {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      error "tile clock buffer candidate $name is not in the libraries"
    }
    lappend candidates [get_name $cell]
  }
  set pins [tile_clock_pins]
  set groups {}
  for {set k 0} {$k < [llength $pins]} {incr k} {
    dict lappend groups [get_full_name [get_nets -of_objects [lindex $pins $k]]] $k
  }
  dict for {net members} $groups {
    if {[llength $members] > 2} {
      error "leaf net $net feeds [llength $members] tile pins, at most 2 expected"
    }
  }
  set start [tile_clock_arrivals $pins]
  set lines [list "tile clock pins before (SS/FF ps): [tile_clock_format $start]"]

  # An option is a list of {member cell}; the empty option is the net as it is.
  set table {}
  dict for {net members} $groups {
    dict set table $net {} [lmap k $members {lindex $start $k}]
  }
  proc measure_options {groups pins candidates buffered_var table_var prefix} {
    upvar $buffered_var buffered
    upvar $table_var table
    dict for {net members} $groups {
      set names {}
      set ks {}
      foreach member $prefix {
        if {$member < [llength $members]} {
          set k [lindex $members $member]
          lappend ks $k
          lappend names [dict get $buffered $k]
        }
      }
      if {![llength $ks]} {
        continue
      }
      # every combination of candidates over the buffered members
      set combos {{}}
      foreach k $ks {
        set next {}
        foreach combo $combos {
          foreach cell $candidates {
            lappend next [concat $combo [list $cell]]
          }
        }
        set combos $next
      }
      foreach combo $combos {
        set option {}
        foreach name $names cell $combo k $ks {
          replace_cell $name $cell
          lappend option [list [lsearch $members $k] $cell]
        }
        dict set table $net $option [tile_clock_arrivals [lmap k $members {lindex $pins $k}]]
      }
      foreach name $names {
        replace_cell $name [lindex $candidates 0]
      }
    }
  }
  proc remove_all {pins buffered_var} {
    upvar $buffered_var buffered
    dict for {k name} $buffered {
      set driver_net [get_nets -of_objects [get_pins $name/A]]
      tile_clock_remove [lindex $pins $k] $name $driver_net
    }
    set buffered {}
  }
  proc check_restored {pins start} {
    set now [tile_clock_arrivals $pins]
    foreach a $now b $start {
      foreach x $a y $b {
        if {abs($x - $y) > 0.05} {
          error "the tile clock pins read [tile_clock_format $now] after the trials, [tile_clock_format $start] before"
        }
      }
    }
  }

  # the first member alone, then both
  set buffered {}
  dict for {net members} $groups {
    dict set buffered [lindex $members 0] [tile_clock_insert [lindex $pins [lindex $members 0]] [lindex $candidates 0]]
  }
  measure_options $groups $pins $candidates buffered table {0}
  dict for {net members} $groups {
    if {[llength $members] == 2} {
      dict set buffered [lindex $members 1] [tile_clock_insert [lindex $pins [lindex $members 1]] [lindex $candidates 0]]
    }
  }
  measure_options $groups $pins $candidates buffered table {0 1}
  remove_all $pins buffered
  uplevel #0 $reread
  check_restored $pins $start

  # the second member alone
  dict for {net members} $groups {
    if {[llength $members] == 2} {
      dict set buffered [lindex $members 1] [tile_clock_insert [lindex $pins [lindex $members 1]] [lindex $candidates 0]]
    }
  }
  measure_options $groups $pins $candidates buffered table {1}
  remove_all $pins buffered
  uplevel #0 $reread
  check_restored $pins $start

  # Coordinate descent over the leaf nets, from the tree as built: each net
  # in turn takes the option that lowers the cost most, until none lowers
  # it by TILE_CLOCK_GAIN.
  set assignment {}
  dict for {net members} $groups {
    dict set assignment $net {}
  }
  set cost [tile_clock_assignment_cost $groups $table $assignment]
  lappend lines [format "spread before: %.1f ps SS, %.1f ps FF, %d options measured" \
    {*}[lrange $cost 1 2] [tcl::mathop::+ {*}[lmap net [dict keys $table] {dict size [dict get $table $net]}]]]
  puts [lindex $lines end]
  set improved 1
  while {$improved} {
    set improved 0
    foreach net [dict keys $groups] {
      set keep [dict get $assignment $net]
      dict for {option arrivals} [dict get $table $net] {
        dict set assignment $net $option
        set trial [tile_clock_assignment_cost $groups $table $assignment]
        if {[lindex $trial 0] < [lindex $cost 0] - $::env(TILE_CLOCK_GAIN)} {
          set cost $trial
          set keep $option
          set improved 1
        }
      }
      dict set assignment $net $keep
    }
  }

  # The chosen buffers go in, and the pins are read again against the
  # figures that chose them.
  set expected {}
  dict for {net members} $groups {
    set option [dict get $assignment $net]
    foreach entry $option {
      lassign $entry member cell
      set k [lindex $members $member]
      dict set buffered $k [tile_clock_insert [lindex $pins $k] $cell]
      lappend lines [format "g_tile\[%d\] buffer %s (%s)" $k [dict get $buffered $k] $cell]
      puts [lindex $lines end]
    }
    foreach k $members pair [dict get $table $net $option] {
      dict set expected $k $pair
    }
  }
  set after [tile_clock_arrivals $pins]
  for {set k 0} {$k < [llength $pins]} {incr k} {
    foreach x [lindex $after $k] y [dict get $expected $k] {
      if {abs($x - $y) > 0.5} {
        error [format "g_tile\[%d\] clock pin reads %.2f ps with its buffers in, %.2f ps when they were chosen" $k $x $y]
      }
    }
  }
  set cost [tile_clock_cost $after]
  lappend lines "tile clock pins after (SS/FF ps): [tile_clock_format $after]" \
    [format "spread after: %.1f ps SS, %.1f ps FF, %d buffers (the new nets' wires of about a micron not counted)" \
      {*}[lrange $cost 1 2] [dict size $buffered]]
  puts [lindex $lines end]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  return [dict size $buffered]
}
