# ============================================================================
# fill.tcl : top fill, final database, DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
platform_read SS $::env(PLACE_VTS)
read_lef $::env(TILE_LEF)
read_db $::env(INPUT)
set reports $::env(REPORTS)
set final [file rootname $::env(OUTPUT)]
set block [ord::get_db_block]

# ---------------------------------------------------------------- fill
# The channel and strip keep-outs served the placer only. They are removed
# so that fill covers every row. Fillers of all three flavours are offered,
# so that each gap's implant is matched, and the taps stay in place.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fillers {}
foreach vt $::env(PLACE_VTS) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect

# ---------------------------------------------------------------- grid vias
# The grid's stacked vias from the M2 rails to the M7 straps were drawn with
# their V6 cuts 34 nm apart, and the deck wants 45. Each such array is
# redrawn at a 78 nm pitch with fewer cuts, in the same metal footprint.
set cut_pitch 78
set redrawn {}
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V6"} {
    continue
  }
  set cut [$params getXCutSize]
  set spacing [$params getXCutSpacing]
  set columns [$params getNumCutCols]
  if {$cut + $spacing >= $cut_pitch || $columns < 2} {
    continue
  }
  set span [expr {$columns * $cut + ($columns - 1) * $spacing}]
  set fitted [expr {($span + $cut_pitch - $cut) / $cut_pitch}]
  set slack [expr {$span - ($fitted * $cut + ($fitted - 1) * ($cut_pitch - $cut))}]
  $params setXCutSpacing [expr {$cut_pitch - $cut}]
  $params setNumCutCols $fitted
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $slack / 2}]
  $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $slack / 2}]
  $via setViaParams $params
  lappend redrawn "[$via getName] $columns -> $fitted cuts"
}
puts "grid vias redrawn: $redrawn"

# ---------------------------------------------------------------- net names
# The repeaters and clock delay buffers drive nets of their own name, and
# Yosys refuses a netlist that declares a cell and a wire of one name. The
# nets are renamed.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

# ---------------------------------------------------------------- row check
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set file [open $reports/[file tail $final]_fill.txt w]
puts $file [format "%-28s %10.3f %%" "rows covered by cells" [expr {100.0 * $used / $rows}]]
puts $file [format "%-28s %10d" "taps" $taps]
close $file
puts [exec cat $reports/[file tail $final]_fill.txt]
if {$used < $rows} {
  error "rows are not filled: [expr {($rows - $used) / $dbu / $dbu}] um2 left open"
}
if {$taps == 0} {
  error "the layout holds no taps"
}

write_db $::env(OUTPUT)
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v
