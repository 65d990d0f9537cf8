set check hold_report
source [file join [file dirname [info script]] design.tcl]

# limit of the specification, in percent of standard-cell area
set share_limit 9.0

set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/hold_report.txt"}]
set table_dir [expr {[info exists ::env(CHECK_TABLES)] ? $::env(CHECK_TABLES) : "[file rootname $report_file].corners"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# worst hold slack and count of missing ends, one corner a session
# A session of several corners mixes their clock arrivals, which judges the fast corner with slow delays.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  read_timing $::env(CHECK_DESIGN) {func shift} [list $corner] $spef
  if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
  }

  set macro_cells {}
  set macro_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set cell [get_cells [$inst getName]]
      lappend macro_cells $cell
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin name] ni {clk wclk rclk}} {
          lappend macro_inputs $pin
        }
      }
    }
  }
  if {[llength $macro_cells] == 0} {
    fail "no SRAM macro in $::env(CHECK_DESIGN)"
  }

  # {endpoint slack} of each end, removal checks left out
  proc hold_ends {scene count args} {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -format end -group_path_count $count -endpoint_path_count 1 \
        -no_line_splits {*}$args
    }
    set ends {}
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^min_delay/\S+ group (\S+)} $line -> group]} {
        continue
      }
      if {$group ne "asynchronous" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        lappend ends [list $endpoint $slack]
      }
    }
    return $ends
  }

  proc worst_end {ends} {
    if {[llength $ends] == 0} {
      return {}
    }
    return [lindex [lsort -real -index 1 $ends] 0]
  }

  file mkdir $table_dir
  set table [open $table_dir/$corner.tsv w]
  foreach mode {func shift} {
    set scene ${mode}_$corner
    set worst [worst_end [hold_ends $scene 1]]
    if {$worst eq ""} {
      fail "no hold check found in $scene"
    }
    set missing [llength [lmap end [hold_ends $scene 1000000 -slack_max 0] {
      expr {[lindex $end 1] < 0 ? 1 : [continue]}
    }]]
    set sram [worst_end [concat [hold_ends $scene 1 -to $macro_inputs] [hold_ends $scene 1 -from $macro_cells]]]
    if {$sram eq ""} {
      fail "no hold check at the SRAM pins in $scene"
    }
    puts $table [join [list $mode $corner {*}$worst $missing {*}$sram] \t]
    puts [format "%s %s worst %.1f ps at %s, %d ends missing, worst at SRAM pins %.1f ps" \
      $mode $corner [lindex $worst 1] [lindex $worst 0] $missing [lindex $sram 1]]
  }
  close $table
  exit 0
}

file delete -force $table_dir
foreach corner $corners {
  if {[catch {exec env CHECK_CORNER=$corner [info nameofexecutable] -threads 3 -exit [info script] 2>@1} output]} {
    fail "the $corner session stopped: [lindex [split [string trim $output] \n] end]"
  }
}

# the tables of the corner sessions
set rows {}
foreach corner $corners {
  if {![file exists $table_dir/$corner.tsv]} {
    fail "the $corner session left no table"
  }
  set in [open $table_dir/$corner.tsv]
  set lines [split [string trim [read $in]] \n]
  close $in
  if {[llength $lines] != 2} {
    fail "the $corner table has [llength $lines] rows, not 2"
  }
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 6]]} {
      fail "unparsed row of the $corner table: $line"
    }
    lappend rows $fields
  }
}

read_design $::env(CHECK_DESIGN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# hold buffers and what each one drives
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc register_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $domain_of_net [$net getName]]} {
    dict set domain_of_net [$net getName] [clock_source $net]
  }
  return [dict get $domain_of_net [$net getName]]
}

# registers and ports within a few cells of a net, forward to loads or back to drivers
proc cone {net direction} {
  set found {}
  set seen [dict create]
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front] > 0 && [dict size $seen] < 200} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend found port
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$iterm isOutputSignal]
        if {($direction eq "forward") == $output} {
          continue
        }
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# cause of a buffer from what its chain drives and what drives it: sram, scan, cross or other
proc traced_cause {buffer} {
  set output_net [[$buffer findITerm Y] getNet]
  set front [list $output_net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return scan
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[buffer_cell $inst]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        return sram
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
      }
    }
  }
  set net [[$buffer findITerm A] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [buffer_cell [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    return sram
  }

  set domains {}
  foreach end [concat [cone $net backward] [cone $output_net forward]] {
    if {$end ne "port" && [is_register $end]} {
      set domain [register_domain $end]
      if {$domain ne "" && $domain ni $domains} {
        lappend domains $domain
      }
    }
  }
  return [expr {[llength $domains] > 1 ? "cross" : "other"}]
}

# The hold passes name their cells hold_CAUSE_STAGE_N, with func for the pass over the remaining ends. Setup
# repair also inserts hold buffers, named holdN, whose cause is traced.
set pass_cause {sram sram scan scan cross cross func other}
set domain_of_net [dict create]
set cell_area 0.0
set causes {cross sram scan other}
foreach cause $causes {
  dict set named $cause 0
  dict set traced $cause 0
  dict set cause_area $cause 0.0
}
set agree 0
set delay_cells {rebuffer 0 port 0}
set delay_area {rebuffer 0.0 port 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {![buffer_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^hold_(sram|scan|cross|func)_[a-z]+_[0-9]+$} $name -> pass]} {
    set cause [dict get $pass_cause $pass]
    dict incr named $cause
    if {[traced_cause $inst] eq $cause} {
      incr agree
    }
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set cause [traced_cause $inst]
    dict incr traced $cause
  } else {
    if {[string match HB* [$master getName]]} {
      set kind [expr {[string match rebuffer* $name] ? "rebuffer" : "port"}]
      dict incr delay_cells $kind
      dict set delay_area $kind [expr {[dict get $delay_area $kind] + $area}]
    }
    continue
  }
  dict set cause_area $cause [expr {[dict get $cause_area $cause] + $area}]
}
if {$cell_area == 0} {
  fail "no standard cells in $::env(CHECK_DESIGN)"
}
set hold_area [tcl::mathop::+ {*}[dict values $cause_area]]
set share [expr {100.0 * $hold_area / $cell_area}]
set named_count [tcl::mathop::+ {*}[dict values $named]]
set traced_count [tcl::mathop::+ {*}[dict values $traced]]

# report
set misses {}
set design_name [file tail $::env(CHECK_DESIGN)]
set spef_name [expr {$spef ne "" ? [file tail $spef] : "parasitics extracted or estimated by the check"}]
set lines [list "generated by checks/hold_report.tcl" "" \
  "Hold of $design_name, each corner timed in a session of its own with the parasitics of $spef_name, which" \
  "serve every corner because the kit has one set of extraction rules. Removal checks are left out." ""]
lappend lines [format "%-6s %-6s %10s %9s  %-18s  %s" mode corner "worst ps" "ends < 0" "SRAM pins ps (est.)" "worst end"]
foreach row $rows {
  lassign $row mode corner endpoint slack missing sram_endpoint sram_slack
  lappend lines [format "%-6s %-6s %10.1f %9d  %18.1f  %s" $mode $corner $slack $missing $sram_slack $endpoint]
  if {$slack < 0} {
    lappend misses [format "hold %.1f ps in %s at %s" $slack $mode $corner]
  }
}

set names {cross "cross-domain paths" sram "SRAM pins (estimate)" scan "scan chains" other "other paths"}
lappend lines "" [format "%-22s %7s %7s %10s %8s" "hold buffers" named traced "area um2" "share %"]
foreach cause $causes {
  set area [dict get $cause_area $cause]
  lappend lines [format "%-22s %7d %7d %10.2f %8.2f" [dict get $names $cause] [dict get $named $cause] \
    [dict get $traced $cause] $area [expr {100.0 * $area / $cell_area}]]
}
lappend lines [format "%-22s %7d %7d %10.2f %8.2f  limit %.2f" "all" $named_count $traced_count $hold_area $share $share_limit] \
  [format "%-22s %26.2f" "standard cells" $cell_area] ""
lappend lines "Named: the cause is the pass in the name hold_CAUSE_STAGE_N; the trace gives the same cause for $agree of $named_count." \
  "Traced: buffers named holdN that setup repair inserted, classed by the pins their chain drives and the clock domains around it." \
  [format "Not counted: delay cells (HB) that serve as buffers, %d of setup repair (rebufferN, %.2f um2, %.2f%%)" \
    [dict get $delay_cells rebuffer] [dict get $delay_area rebuffer] [expr {100.0 * [dict get $delay_area rebuffer] / $cell_area}]] \
  [format "and %d at ports and on slow nets (%.2f um2, %.2f%%)." \
    [dict get $delay_cells port] [dict get $delay_area port] [expr {100.0 * [dict get $delay_area port] / $cell_area}]] \
  "Estimates: the SRAM column and the SRAM row rest on the typical-only SRAM timing models, derated by 10%."
if {$share >= $share_limit} {
  lappend misses [format "hold buffers %.2f%% of standard-cell area" $share]
}

set worst_row [lindex [lsort -real -index 3 $rows] 0]
set figures [format "worst hold %.1f ps (%s %s), hold buffers %.2f%% of %.0f um2 (cross-domain %.2f%%, SRAM %.2f%%, scan %.2f%%, other %.2f%%)" \
  [lindex $worst_row 3] [lindex $worst_row 0] [lindex $worst_row 1] $share $cell_area \
  {*}[lmap cause $causes { expr {100.0 * [dict get $cause_area $cause] / $cell_area} }]]
set verdict [expr {[llength $misses] > 0 ? "$check: FAIL, [join $misses {, }]; $figures" : "$check: PASS, $figures"}]
lappend lines "" $verdict

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 end-1] \n]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]; $figures"
}
puts $verdict
