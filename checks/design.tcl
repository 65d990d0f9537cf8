set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
set corners {SS TT FF}

proc fail {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

proc read_design {path} {
  global platform macros
  if {![file exists $path]} {
    fail "$path is missing"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $path
}

# a scene for each mode and corner, as mode_corner, on one set of parasitics
proc read_timing {path modes corners spef} {
  global platform macros
  foreach corner $corners {
    set libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
      foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
        lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_$file
      }
    }
  }
  # the macro views are in ns, so they come after the cells, whose ps set the units
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
    foreach corner $corners {
      lappend libraries($corner) $platform/lib/NLDM/$macro.lib
    }
  }
  read_design $path

  set ::clock_tree_built 1
  set ::flow_test_controls_free 0
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }

  # parasitics from the flow if it wrote them, else extracted here, or estimated on a design not yet routed
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne "" && [file exists $spef]} {
    read_spef -name routed $spef
    set parasitics [list -spef routed]
  } elseif {$routed} {
    set spef build/checks/$::check.[pid].spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -name routed $spef
    file delete $spef
    set parasitics [list -spef routed]
  } else {
    source $platform/setRC.tcl
    set parasitics {}
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) {*}$parasitics
    }
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  if {!$routed} {
    estimate_parasitics -placement
  }
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[$net get1stBTerm] getName]
}

proc physical_only {cell} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $cell]
}
