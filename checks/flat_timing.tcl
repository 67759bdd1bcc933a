# ============================================================================
# flat_timing.tcl : flat slice timing of one mode and corner
# ============================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set results [open $reports/results.txt w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc fail {reason} {
  puts "FLAT FAIL: $reason"
  result fail $reason
  close $::results
  exit 1
}

# ---------------------------------------------------------------- inputs
set inputs [list \
  "top netlist"  $::env(TOP_NETLIST) \
  "tile netlist" $::env(TILE_NETLIST) \
  "top SPEF"     $::env(TOP_SPEF) \
  "tile SPEF"    $::env(TILE_SPEF) \
  "SDC"          $::env(SDC)]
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

# ---------------------------------------------------------------- libraries and netlists
# The FF RVT SIMPLE library groups its XOR and half adder arcs unlike the
# other corners, which OpenSTA reports cell by cell.
suppress_msg 1111 1212
# The clock gates are read as the flow reads them (platform_read_gates), so
# that a gate whose test enable is held at 1 in shift passes its clock.
define_corners $corner
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    platform_read_gates $corner $library
  } else {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
# A cell without a Liberty view would be a black box that no path crosses,
# so the link must find every module (the tap and fill cells of a final
# netlist are left out when it is written).
if {[catch {link_design -no_black_boxes whitby_top} message] || !$message} {
  fail "whitby_top does not link with every cell bound (see the module warnings above)"
}

# Tiles by index, from the instance names of the generate loop
set found {}
foreach instance [get_cells -filter "ref_name == whitby_tile" *] {
  set name [get_full_name $instance]
  if {![regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> k]} {
    fail "tile instance $name is not named g_tile\[k\].u_tile"
  }
  dict set found $k $name
}
set tiles {}
foreach k [lsort -integer [dict keys $found]] {
  dict set tiles $k [dict get $found $k]
}
if {[dict size $tiles] != $::env(TILES)} {
  fail "[dict size $tiles] tiles linked, $::env(TILES) expected"
}
result tiles [dict size $tiles]
result cells [expr {[llength [get_cells -hierarchical *]] - [dict size $tiles]}]

proc tile_pins {k ports} {
  set name [string map {[ \\[ ] \\]} [dict get $::tiles $k]]
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -quiet $name/$port]
  }
  return $pins
}

# ---------------------------------------------------------------- parasitics
# The top's SPEF goes first. A tile's SPEF then adds its side of every net
# that crosses the tile's edge to the net that the top already annotated;
# read the other way round, the top would replace the tiles' halves.
read_spef $::env(TOP_SPEF)
dict for {k name} $tiles {
  read_spef -path $name $::env(TILE_SPEF)
}

# A driver whose output joins no net (the tree's dummy loads) has nothing
# to annotate, so it is listed apart and not counted against the limit.
proc driver_has_net {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
    return [expr {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]]}]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "driver $name of the annotation report is not found"
  }
  return [expr {[$pin net] ne "NULL"}]
}

report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set unannotated 0
set partial 0
set floating 0
set section ""
set file [open $reports/annotation.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set unannotated_found $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial_found $count
  } elseif {[regexp {^ (\S.*)$} $line -> pin]} {
    if {$section eq "unannotated"} {
      if {[driver_has_net $pin]} {
        incr unannotated
      } else {
        incr floating
      }
    } elseif {$section eq "partial"} {
      incr partial
    }
  } elseif {![regexp {^  \S} $line]} {
    close $file
    fail "unparsed line in $reports/annotation.txt: $line"
  }
}
close $file
if {![info exists unannotated_found] || ![info exists partial_found]
    || $unannotated + $floating != $unannotated_found || $partial != $partial_found} {
  fail "report_parasitic_annotation does not add up in $reports/annotation.txt"
}
result annotation $unannotated $partial $floating

# OpenSTA reads a SPEF node NAME:N as pin N of instance NAME whenever such
# an instance exists, so a top net named like an instance (a repeater that
# drives a net of its own name) loses its inner nodes with warning 1652.
set instance_names {}
foreach instance [get_cells *] {
  dict set instance_names [get_full_name $instance] 1
}
set clashes {}
foreach net [get_nets *] {
  if {[dict exists $instance_names [get_full_name $net]]} {
    lappend clashes [get_full_name $net]
  }
}
result clashes [llength $clashes]
if {$unannotated + $partial > $::env(MAX_UNANNOTATED)} {
  set reason "[expr {$unannotated + $partial}] drivers unannotated or partly annotated, at most $::env(MAX_UNANNOTATED) allowed (see $reports/annotation.txt)"
  if {[llength $clashes]} {
    append reason "; [llength $clashes] top nets share an instance's name, e.g. [lrange [lsort -dictionary $clashes] 0 4]"
  }
  fail $reason
}

# ---------------------------------------------------------------- port references
# The SDC would take the register nearest the mean clock arrival over every
# flat register, mostly the tiles', where the top sees only its own. The
# register that the top picks with the tiles by their Liberty views is
# found in a session of its own and named to the SDC in port_reference.
set file [open $::env(PORT_REFERENCES)]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> clock pin]} {
    fail "unparsed line in $::env(PORT_REFERENCES): $line"
  }
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "the top's $clock reference pin $pin is not found flat"
  }
  set ::port_reference($clock) $pin
  result reference top $clock $pin
}
close $file
if {![array exists ::port_reference]} {
  fail "no port reference in $::env(PORT_REFERENCES)"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  fail "the SDC picks its own port reference ([array names ::clock_arrival::chosen]) instead of port_reference"
}

# What the mean over every flat register would pick, for the record only
foreach clock [lsort [array names ::port_reference]] {
  at_mean_arrival $clock
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  result reference flat $clock $pin
}

# ---------------------------------------------------------------- paths
# SS is judged for setup and hold, FF for hold.
set sides [expr {$corner eq "FF" ? {min} : {max min}}]
set check(max) setup
set check(min) hold

proc path_line {path_end} {
  return [list [format %.2f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

proc worst_end {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

foreach side $sides {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $reports/$check($side).txt
  set worst [worst_end [find_timing_paths -path_delay $side -group_path_count 1]]
  if {$worst eq ""} {
    fail "no $check($side) path at all"
  }
  result worst $check($side) {*}[path_line $worst]
  result failing $check($side) [sta::endpoint_violation_count $side]

  # Paths between registers, apart from the port paths
  set internal [worst_end [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] \
    -group_path_count 1]]
  if {$internal eq ""} {
    fail "no $check($side) path between registers"
  }
  result internal $check($side) {*}[path_line $internal]

  # Port paths, whose budgets count from the top's reference register. A
  # search frees the path ends of the one before, so each is read at once.
  file delete $reports/port_$check($side).txt
  set ports {}
  foreach {direction objects} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    set port [worst_end [find_timing_paths -path_delay $side $direction $objects -group_path_count 1]]
    if {$port ne ""} {
      lappend ports [path_line $port]
    }
    report_checks -path_delay $side $direction $objects -group_path_count 5 -format full_clock_expanded \
      -digits 2 >> $reports/port_$check($side).txt
  }
  if {![llength $ports]} {
    fail "no $check($side) path at a port"
  }
  result port $check($side) {*}[lindex [lsort -real -index 0 $ports] 0]
}

# Named paths across the tiles' edges, each traced through the receiving
# pins: a tile's activation inputs are driven only by its western
# neighbour's activation registers, its stall pin only by the sequencer's
# stall register. A second -through on the driving tile's pins would name
# the same net and match nothing, so where each path starts is checked by
# the driver from the reported startpoint instead.
set activation_inputs {act_in_valid act_in_ahead* act_in_last act_in_swap act_in_data*}

proc named_path {section k side pins} {
  if {![llength $pins]} {
    fail "$section $k: no tile pins to trace"
  }
  set worst [worst_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1]]
  if {$worst eq ""} {
    fail "$section $k: no $::check($side) path"
  }
  result path $section $k $::check($side) {*}[path_line $worst]
  report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 2 \
    >> $::reports/named_$::check($side).txt
}

foreach side $sides {
  file delete $reports/named_$check($side).txt
  dict for {k name} $tiles {
    if {[dict exists $tiles [expr {$k + 1}]]} {
      named_path hop $k $side [tile_pins [expr {$k + 1}] $activation_inputs]
    }
  }
  dict for {k name} $tiles {
    named_path stall $k $side [tile_pins $k stall]
  }
  dict for {k name} $tiles {
    named_path hold_req $k $side [tile_pins $k hold_req]
  }
  dict for {k name} $tiles {
    named_path cb_full $k $side [tile_pins $k cb_full]
  }
}

result done
close $results
puts "FLAT SESSION DONE: $mode $corner"
