# ============================================================================
# port_clock.tcl : clock buffers for the top's port registers
# ============================================================================

# Sourced by the global route stage after its first route. The tree stage
# matches the port registers that it sees, but the scan stitch after it makes
# the first and last register of each chain port registers too: four chain
# ends that the tree stage could not see came 55 to 66 ps early on the
# routed top. Groups that the tree stage matched are taken again here, and
# get a buffer only if they lie outside the tolerance.
# Sign-off holds the registers on port paths within 50 ps of the mean clock
# arrival. They hang on the control region's ungated leaves, ahead of a mean
# that is set mostly by registers behind clock gates, so the port registers
# on each leaf net get a chain of clock buffers of their own.

# Each edit runs between global_route -start_incremental and reestimate. The
# edits and the legalizer leave nets marked invalid, which the global route's
# estimate does not clear and the resizer then refuses (EST-0104), so a
# placement estimate clears them first.
set block [ord::get_db_block]
proc reestimate {} {
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- registers
# Sign-off holds the registers on port paths within 50 ps of the mean clock
# arrival. They hang on the control region's ungated leaves, ahead of a mean
# that is set mostly by registers behind clock gates, so the port registers
# on each leaf net get a chain of clock buffers of their own.
source $::env(FLOW_DIR)/top/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set target [mean_clock_arrival clk SS]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend inputs $port
  }
}
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $end endpoint]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $end startpoint]
}
set groups {}
foreach pin $port_pins {
  if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $times clk SS]} {
    continue
  }
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  dict set groups [$net getName] [get_full_name $clock_pin] $clock_pin
}
# A register whose rising clk arrival at SS is lost after a buffer goes in
# stops the stage by name, as its group's mean would mean nothing.
proc group_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk SS]} {
      error "port register clock pin [get_full_name $pin] has no rising clk arrival at SS"
    }
    set total [expr {$total + [dict get $times clk SS] * 1e12}]
  }
  return [expr {$total / [llength $pins]}]
}
# The buffer is made in the database, as the balance's are: the resizer's
# insert_buffer stops on EST-0104 under the global route's parasitics.
set port_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
proc insert_clock_buffer {name net pins location} {
  set block [ord::get_db_block]
  set feed [sta::sta_to_db_net $net]
  set inst [odb::dbInst_create $block $::port_master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $out
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
set group_index 0
set port_buffers 0
dict for {net_name members} $groups {
  set pins [dict values $members]
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  set before [group_arrival $pins]
  set stages 0
  set net [get_nets $net_name]
  # A stage is added while the group lies more than the tolerance, and more
  # than half the last stage's delay, before the target, so that the match
  # ends on the nearer side of it. The first stage's delay is taken as twice
  # the tolerance until it is measured.
  set error [expr {$target - $before}]
  set step [expr {2.0 * $::env(PORT_CLOCK_TOLERANCE)}]
  while {$error > max($::env(PORT_CLOCK_TOLERANCE), $step / 2.0) && $stages < 8} {
    set name port_register_clock_${group_index}_$stages
    global_route -start_incremental
    insert_clock_buffer $name $net $pins $location
    set net [get_nets -of_objects [lindex $pins 0]]
    detailed_placement
    reestimate
    set now [expr {$target - [group_arrival $pins]}]
    set step [expr {max($error - $now, 1.0)}]
    set error $now
    incr stages
    incr port_buffers
  }
  puts [format "port registers on %s: %d, %d buffers, %.1f -> %.1f ps against %.1f ps" \
    $net_name [llength $pins] $stages $before [group_arrival $pins] $target]
  incr group_index
}

# ---------------------------------------------------------------- report
# The port registers against the mean at both corners, as sign-off holds
# them within its window of the mean at every corner
set summary [open $::env(REPORTS)/port_clock.txt w]
set registers 0
dict for {net_name members} $groups {
  incr registers [dict size $members]
}
puts $summary [format "%-32s %9d" "port registers" $registers]
puts $summary [format "%-32s %9d" "port register clock buffers" $port_buffers]
foreach corner {SS FF} {
  set corner_target [mean_clock_arrival clk $corner]
  set low 1e9
  set high -1e9
  dict for {net_name members} $groups {
    foreach pin [dict values $members] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk $corner]} {
        error "port register clock pin [get_full_name $pin] has no rising clk arrival at $corner"
      }
      set off [expr {[dict get $times clk $corner] * 1e12 - $corner_target}]
      set low [expr {min($low, $off)}]
      set high [expr {max($high, $off)}]
    }
  }
  puts $summary [format "%-32s %+9.1f %+9.1f ps" "port registers - mean, $corner" $low $high]
}
close $summary
