# ============================================================================
# vt.tcl : Vt recovery on the routed tile by slack
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)

# Setup is judged at SS alone, as sign-off reads it. The SDC picks its
# reference register over every corner loaded, and with FF beside SS the
# port budgets moved by 3.4 ps, so that the floor refused every swap. A swap
# to RVT only slows data cells, so hold gains from it, apart from the small
# change of a capture flop's hold time with its data slew; the final stage
# reads hold at FF. Clock cells are left alone.
platform_read {SS} $::env(PLACE_VTS)
read_db $::env(INPUT)

# The func constraints are read as sign-off reads them, with scan enable
# held at 0, because the scan flops' hold on D depends on it. The SDC picks
# its reference register by the arrivals that it sees, so the parasitics
# are read before it, and again after it for its loads.
proc read_parasitics {} {
  read_spef -corner SS $::env(SPEF_PREFIX)_SS.spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
platform_dont_use
platform_parasitics
read_parasitics
set reports $::env(REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------- candidates
# The three flavours of a cell share one footprint and pin layout, so a
# swap between them needs no new routing. LVT and SLVT cells are taken in
# order of their setup slack, the most relaxed first.
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    return $vt
  }
  return ""
}

set floor $::env(VT_SETUP_FLOOR)
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
    set vt [vt_of $master]
  if {$vt ni {L SL} || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    continue
  }
  set target [$db findMaster [regsub {_(L|SL)$} [$master getName] _R]]
  if {$target eq "NULL"} {
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin ne "NULL" && $pin ne ""} {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  lappend candidates [list $slack $inst $master $target]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "Vt recovery: [llength $candidates] LVT and SLVT cells, setup WNS $setup_start ps, hold WNS $hold_start ps"

# ---------------------------------------------------------------- swaps
# Cells are swapped in batches. A batch that takes the setup WNS below the
# floor is undone and tried again in halves, down to single cells.
proc swap {batch to} {
  foreach entry $batch {
    lassign $entry slack inst master target
    $inst swapMaster [expr {$to eq "target" ? $target : $master}]
  }
}

proc meets {floor} {
  return [expr {[sta::worst_slack -max] >= $floor}]
}

set swapped 0
set pending [list $candidates]
while {[llength $pending]} {
  set batch [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![llength $batch]} {
    continue
  }
  if {[lindex $batch 0 0] < $floor} {
    continue
  }
    swap $batch target
    if {[meets $floor]} {
    incr swapped [llength $batch]
    continue
  }
  swap $batch master
  if {[llength $batch] > 1} {
    set half [expr {[llength $batch] / 2}]
    set pending [linsert $pending 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
  }
}

# ---------------------------------------------------------------- result
set count(R) 0
set count(L) 0
set count(SL) 0
set cells 0
foreach inst [$block getInsts] {
  set vt [vt_of [$inst getMaster]]
  if {$vt ne "" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr count($vt)
    incr cells
  }
}
set file [open $reports/5_4_vt_summary.txt w]
puts $file [format "%-28s %10d" "cells swapped to RVT" $swapped]
puts $file [format "%-28s %10.1f ps" "setup WNS before" $setup_start]
puts $file [format "%-28s %10.1f ps" "setup WNS after" [sta::worst_slack -max]]
puts $file [format "%-28s %10.1f ps" "hold WNS SS before" $hold_start]
puts $file [format "%-28s %10.1f ps" "hold WNS SS after" [sta::worst_slack -min]]
foreach vt {R L SL} {
  puts $file [format "%-28s %10d %6.1f %%" "cells $vt" $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
close $file
puts [exec cat $reports/5_4_vt_summary.txt]

write_db $::env(OUTPUT)
