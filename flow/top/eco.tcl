# ============================================================================
# eco.tcl : timing and router ECO on the routed top
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read {SS FF} $::env(PLACE_VTS)
read_lef $::env(TILE_LEF)
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(INPUT)

# The func constraints are read as sign-off reads them, with scan enable
# held at 0, because the scan flops' hold on D depends on it. The SDC picks
# its reference register by the arrivals that it sees, so the parasitics
# are read before it, and again after it for its loads.
proc read_parasitics {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
platform_dont_use
platform_parasitics
read_parasitics
set reports $::env(REPORTS)
set block [ord::get_db_block]

# ---------------------------------------------------------------- before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ---------------------------------------------------------------- repair
# Every cell that exists now is locked, so that legalizing moves only the
# cells that repair adds or resizes.
set locations {}
set masters {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0
set touched {}
if {$setup_before < $::env(SETUP_MARGIN) || $hold_before < $::env(HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins were added, moved or resized lose their wires and are
  # routed again. The rest keep theirs.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $repaired cells added, moved or resized, [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
}

# ---------------------------------------------------------------- router markers
# The detailed route stops after a fixed number of iterations. Every signal
# net named by one of its remaining markers loses its wires here and is
# routed again on its global-route guides, with the wires around it in place.
set previous [open $::env(ROUTE_SUMMARY)]
regexp {router violations\s+(\d+)} [read $previous] -> violations
close $previous
set marked {}
if {$violations > 0} {
  set report [open $::env(ROUTE_DRC)]
  set markers 0
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "router marker names net $name, which the database does not hold"
          }
          if {[$net getSigType] ni {POWER GROUND}} {
            dict set marked $name $net
          }
        }
      }
    }
  }
  close $report
  if {$markers != $violations} {
    error "the router's report lists $markers markers, its summary $violations"
  }
  if {[dict size $marked] == 0} {
    error "none of the $violations router markers names a signal net"
  }
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
  }
  puts "ECO: [dict size $marked] nets named by $violations router markers routed again: [dict keys $marked]"
}

# ---------------------------------------------------------------- route
# The router runs again only after a change of cells or wires. A route that
# needed neither keeps its wires and its figure, since a run over the whole
# strip takes over an hour.
if {$repaired > 0 || [dict size $marked] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
    -output_drc $reports/5_3_eco_drc.rpt
  set violations [detailed_route_num_drvs]
}
puts "ECO: detailed route violations $violations"
set file [open $reports/5_3_eco_summary.txt w]
puts $file [format "%-28s %10.1f ps" "setup WNS before" $setup_before]
puts $file [format "%-28s %10.1f ps" "hold WNS before" $hold_before]
puts $file [format "%-28s %10d" "cells changed" $repaired]
puts $file [format "%-28s %10d" "nets routed again" [dict size $touched]]
puts $file [format "%-28s %10d" "nets on router markers" [dict size $marked]]
puts $file [format "%-28s %10d" "router violations" $violations]
close $file

write_db $::env(OUTPUT)
