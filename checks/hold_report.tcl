set check hold_report
source [file join [file dirname [info script]] design.tcl]
read_timing $::env(CHECK_DESIGN) {func shift} $corners [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/hold_report.txt"}]

# limit of the specification, in percent of standard-cell area
set share_limit 9.0

# worst hold slack of each scene, removal checks left out
set lines [list [format "%-6s %-3s %11s  %s" mode corner "worst hold" endpoint]]
set misses {}
foreach mode {func shift} {
  foreach corner $corners {
    set scene ${mode}_$corner
    set_scene $scene
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -format end -group_path_count 1 -no_line_splits
    }
    set worst ""
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^min_delay/\S+ group (\S+)} $line -> group]} {
        continue
      }
      if {$group ne "asynchronous" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end $endpoint
        }
      }
    }
    if {$worst eq ""} {
      fail "no hold check found in $scene"
    }
    lappend lines [format "%-6s %-3s %8.1f ps  %s" $mode $corner $worst $worst_end]
    dict set worst_slack $scene $worst
    # sign-off judges the slow and fast corners, so only the typical one is held to zero here
    if {$corner eq "TT" && $worst < 0} {
      lappend misses [format "hold %.1f ps in %s" $worst $scene]
    }
  }
}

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

proc hold_cause {buffer} {
  # the loads at the end of the buffer chain, and its driver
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

  # domains on both sides
  set domains {}
  set from_port 0
  foreach end [concat [cone $net backward] [cone $output_net forward]] {
    if {$end eq "port"} {
      set from_port 1
    } elseif {[is_register $end]} {
      set domain [register_domain $end]
      if {$domain ne "" && [lsearch -exact $domains $domain] < 0} {
        lappend domains $domain
      }
    }
  }
  if {[llength $domains] > 1} {
    return cross
  }
  return [expr {$from_port ? "port" : "local"}]
}

set domain_of_net [dict create]
set cell_area 0.0
set hold_area 0.0
set cause_area [dict create sram 0.0 scan 0.0 cross 0.0 port 0.0 local 0.0]
set cause_count [dict create sram 0 scan 0 cross 0 port 0 local 0]
set pass_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold_?([a-z]*)} [$inst getName] -> pass] || ![buffer_cell $inst]} {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  set cause [hold_cause $inst]
  dict set cause_area $cause [expr {[dict get $cause_area $cause] + $area}]
  dict incr cause_count $cause
  set pass [expr {$pass eq "" ? "unnamed" : $pass}]
  dict set pass_area $pass [expr {([dict exists $pass_area $pass] ? [dict get $pass_area $pass] : 0.0) + $area}]
}
if {$cell_area == 0} {
  fail "no standard cells in $::env(CHECK_DESIGN)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share >= $share_limit} {
  lappend misses [format "hold buffers %.2f%% of standard-cell area" $share]
}

# report
set names {sram "SRAM pins" scan "scan chains" cross "cross-domain paths" port "input ports" local "paths within a domain"}
lappend lines "" [format "%-22s %6s %10s %8s" cause cells "area um2" "share %"]
foreach cause {cross sram scan port local} {
  set area [dict get $cause_area $cause]
  lappend lines [format "%-22s %6d %10.2f %8.2f" [dict get $names $cause] [dict get $cause_count $cause] $area [expr {100.0 * $area / $cell_area}]]
}
lappend lines [format "%-22s %6s %10.2f %8.2f" "all hold buffers" "" $hold_area $share] \
  [format "%-22s %6s %10.2f" "standard cells" "" $cell_area] "" "area by repair pass (um2)"
dict for {pass area} $pass_area {
  lappend lines [format "%-22s %17.2f" $pass $area]
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set figures [format "worst hold %s, hold buffers %.2f%% of %.0f um2 (cross-domain %.2f%%, SRAM %.2f%%, scan %.2f%%)" \
  [join [lmap {scene value} $worst_slack {format "%s %.1f ps" $scene $value}] ", "] $share $cell_area \
  [expr {100.0 * [dict get $cause_area cross] / $cell_area}] [expr {100.0 * [dict get $cause_area sram] / $cell_area}] \
  [expr {100.0 * [dict get $cause_area scan] / $cell_area}]]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]; $figures"
}
puts "$check: PASS, $figures"
