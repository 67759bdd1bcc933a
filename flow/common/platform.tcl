# ============================================================================
# platform.tcl : ASAP7 libraries, corners and parasitics
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, the *xp*
# and x1p* sizes are the kit's congestion list, and SDF and ICG cells enter
# only by scan insertion and by the clock gate wrapper.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Liberty files of one corner (SS, TT or FF) for the given Vt tags (R, L, SL)
proc platform_liberty {corner vts} {
  set flavour(R)  RVT
  set flavour(L)  LVT
  set flavour(SL) SLVT
  set files {}
  foreach vt $vts {
    set name $flavour($vt)_${corner}_nldm
    lappend files $::platform_lib_dir/asap7sc7p5t_AO_${name}_211120.lib.gz
    lappend files $::platform_lib_dir/asap7sc7p5t_INVBUF_${name}_220122.lib.gz
    lappend files $::platform_lib_dir/asap7sc7p5t_OA_${name}_211120.lib.gz
    lappend files $::platform_lib_dir/asap7sc7p5t_SIMPLE_${name}_211120.lib.gz
    lappend files $::platform_lib_dir/asap7sc7p5t_SEQ_${name}_220123.lib
  }
  return $files
}

proc platform_lefs {vts} {
  set files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# ---------------------------------------------------------------- OpenROAD
# Reads the technology and cell views and defines one scene per corner. The
# first corner is the one that setup repair works on.
proc platform_read {corners vts} {
  # The kit's FF RVT SIMPLE library is a later release whose XOR and half
  # adder arcs are grouped unlike the SS ones, which STA reports cell by cell.
  suppress_message STA 1111
  suppress_message STA 1212
  foreach lef [platform_lefs $vts] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [platform_liberty $corner $vts] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        platform_read_gates $corner $lib
      } else {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# ---------------------------------------------------------------- clock gates
# Each ICG cell times CLK to GCLK by an arc with both edges and no condition,
# beside falling-edge arcs under conditions. Once case analysis holds SE or
# ENA at 1, the enabled gate's condition (ENA) + (!ENA * SE) is always true,
# and OpenSTA then disables the unconditional arc, the only one with the
# rising edge, so the registers behind the gate lose their clock. The SEQ
# library is read from a copy in which that falling arc has no condition.
# Timing with the gate's enable free is unchanged.
proc platform_read_gates {corner lib} {
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  set cell ""
  set pin ""
  set type ""
  set freed {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*(\S+?)\s*\)} $line -> cell]} {
      set pin ""
    }
    if {[regexp {^\s*pin\s*\(\s*(\S+?)\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[string match ICG* $cell] && $pin eq "GCLK" && $type eq "combinational_fall"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      dict incr freed $cell
      continue
    }
    lappend kept $line
  }
  set gates [regexp -all -line {^\s*cell\s*\(\s*ICG} [join $lines \n]]
  if {$gates == 0 || [dict size $freed] != $gates || [lsort -unique [dict values $freed]] ne "1"} {
    error "$lib: freed the enabled CLK to GCLK arc in [dict size $freed] of $gates ICG cells"
  }
  set out [file tempfile copy [file rootname [file tail $lib]].lib]
  puts -nonewline $out [join $kept \n]
  close $out
  read_liberty -corner $corner $copy
  file delete $copy
}

proc platform_dont_use {} {
  foreach pattern $::platform_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Layer parasitics from the kit's correlation, with the clock estimated on
# M5 because the kit's default clock figure assumes the thin lower layers.
proc platform_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
