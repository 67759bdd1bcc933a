# ============================================================================
# power.tcl : tile power at TT on the workload's activity
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read TT $::env(PLACE_VTS)
read_db $::env(INPUT)
read_sdc $::env(FLOW_SDC)
platform_parasitics
set report [open $::env(REPORT) w]
set stage [file rootname [file tail $::env(INPUT)]]

# ---------------------------------------------------------------- parasitics
# Before the clock tree the clock stays ideal, and its net is a port's net,
# whose power no instance carries. The global route is the one stored in
# the database.
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
switch -glob -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
    set wires "placement estimate"
  }
  global_routing {
    estimate_parasitics -global_routing
    set wires "global route estimate"
  }
  *.spef {
    read_spef $::env(PARASITICS)
    set wires "extracted, [file tail $::env(PARASITICS)]"
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

# ---------------------------------------------------------------- activity
read_vcd -scope $::env(SCOPE) $::env(VCD)

# Every signal pin of a cell with a Liberty view counts, clock pins and
# tied pins included. The SDC's clock takes over the pins of an ungated
# clock net, with the period that the record was made at, and those pins
# are counted apart and not as annotated.
set pins 0
set annotated 0
set from_clock 0
set missing {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical] || [get_lib_cells -quiet -of_objects $inst] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output bidirect}} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {vcd user}} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr from_clock
    } elseif {[llength $missing] < 5} {
      lappend missing [get_full_name $pin]
    }
  }
}
set share [expr {$pins ? double($annotated) / $pins : 0.0}]

# ---------------------------------------------------------------- totals
set powers [sta::design_power [sta::cmd_scene]]
lassign [lrange $powers 0 3] internal switching leakage total

puts $report "$stage power at TT, func mode, on the workload's activity"
puts $report [format "%-28s %s" "wires" $wires]
puts $report [format "%-28s %s" "clocks" $::env(CLOCKS)]
puts $report [format "%-28s %s" "activity" "$::env(VCD) ($::env(SCOPE))"]
puts $report [format "%-28s %d of %d (%.2f %%)" "pins annotated" $annotated $pins [expr {100.0 * $share}]]
puts $report [format "%-28s %d" "pins on the SDC's clock" $from_clock]
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
set offset 0
foreach group {total sequential combinational clock macro pad} {
  lassign [lrange $powers $offset [expr {$offset + 3}]] i s l t
  puts $report [format "%-16s %7.3f mW %7.3f mW %7.4f mW %7.3f mW" $group [expr {$i * 1e3}] [expr {$s * 1e3}] \
    [expr {$l * 1e3}] [expr {$t * 1e3}]]
  incr offset 4
}

# ---------------------------------------------------------------- groups
# Instances by the name they were given: a net name for a register, the
# stage's prefix for a repeater, and one group for the synthesized gates.
array set group_power {}
array set group_count {}
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[regexp {^_} $name]} {
    set group "synthesized gates"
  } elseif {[regexp {^(u_weight_port\.entry)} $name -> group]} {
    set group $group*
  } elseif {[regexp {^(clkbuf_leaf|clkbuf_regs|clkbuf)_} $name -> group]} {
    set group ${group}_*
  } elseif {[regexp {^([A-Za-z]+(_[a-z]+)*)} $name -> group]} {
    set group $group*
  } else {
    set group other
  }
  set value [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![info exists group_power($group)]} {
    set group_power($group) 0.0
    set group_count($group) 0
  }
  set group_power($group) [expr {$group_power($group) + $value}]
  incr group_count($group)
}
set ranked [lsort -real -decreasing -stride 2 -index 1 [array get group_power]]
puts $report ""
puts $report [format "%-28s %8s %10s" "instances" count total]
foreach {group value} [lrange $ranked 0 39] {
  puts $report [format "%-28s %8d %7.3f mW" $group $group_count($group) [expr {$value * 1e3}]]
}
close $report

if {$share < $::env(MIN_ANNOTATED)} {
  puts "POWER FAIL: $annotated of $pins pins annotated ([format %.2f [expr {100.0 * $share}]] %),\
    under [expr {100.0 * $::env(MIN_ANNOTATED)}] %, e.g. [join $missing {, }]"
  exit 1
}
puts "POWER PASS: [format %.3f [expr {$total * 1e3}]] mW, $annotated of $pins pins annotated"
