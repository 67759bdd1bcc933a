# ============================================================================
# check.tcl : CI checks on the globally placed tile
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
platform_read {SS FF} $::env(PLACE_VTS)
read_db $::env(INPUT)
set failures {}

# ---------------------------------------------------------------- constraints
# Object queries fail when they match nothing, so that a constraint on a
# renamed or lost object stops the check instead of passing with a warning.
namespace eval ::check {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend failures "constraints: $message"
}
platform_parasitics

# ---------------------------------------------------------------- endpoints
set block [ord::get_db_block]
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# ---------------------------------------------------------------- placement
# Global placement may leave a cell overhanging the core edge by part of
# its width, so its centre is checked here and legality after legalizing.
set core [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![$inst isPlaced] || $x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    if {[incr outside] <= 10} {
      puts "outside the core: [$inst getName] [$inst getPlacementStatus] $x $y"
    }
  }
}
if {$outside} {
  lappend failures "$outside instances are unplaced or outside the core"
}

# The global placement must legalize. The result is checked, not saved.
if {[catch {detailed_placement; check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ---------------------------------------------------------------- supply
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend failures "power grid $net: $message"
  }
}

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL $::env(MODE): $failure"
  }
  exit 1
}
puts "CI PASS $::env(MODE)"
