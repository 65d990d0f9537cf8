set check clock_tree
source [file join [file dirname [info script]] design.tcl]

# limits of the specification, in ps; reg_clk has no latency limit
set latency_limit {core_clk 350 pkt_clk 350}
set skew_limit 80

# Each corner is timed in a session of its own, because pin arrivals in a session of several corners are the
# extremes over all of them.
if {![info exists ::env(CHECK_CORNER)]} {
  set misses {}
  set worst {}
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -threads 3 -exit [info script] 2>@1} output]} {
      fail "the $corner session stopped: [lindex [split [string trim $output] \n] end]"
    }
    set found 0
    foreach line [split $output \n] {
      if {![regexp {^(SS|TT|FF) (\S+) +latency +([0-9.]+) to +([0-9.]+) ps, skew +([0-9.]+) ps} $line -> corner clock early late skew]} {
        continue
      }
      puts $line
      incr found
      if {[dict exists $latency_limit $clock] && $late > [dict get $latency_limit $clock]} {
        lappend misses [format "%s latency %.1f ps at %s" $clock $late $corner]
      }
      if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.1f ps at %s" $clock $skew $corner]
      }
      if {![dict exists $worst $clock]} {
        dict set worst $clock {0 0}
      }
      lassign [dict get $worst $clock] worst_late worst_skew
      dict set worst $clock [list [expr {max($late, $worst_late)}] [expr {max($skew, $worst_skew)}]]
    }
    if {$found != 3} {
      fail "the $corner session gave $found of 3 clocks"
    }
  }
  set figures "worst over SS, TT and FF: [join [lmap clock [dict keys $worst] {
    lassign [dict get $worst $clock] late skew
    format "%s %.0f ps, skew %.0f ps" $clock $late $skew
  }] {, }]"
  if {[llength $misses] > 0} {
    fail "[join $misses {, }]; $figures"
  }
  puts "$check: PASS, $figures, SRAM clock pins included"
  exit 0
}

set corner $::env(CHECK_CORNER)
read_timing $::env(CHECK_DESIGN) func [list $corner] [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# sinks are register clock pins and every clocked SRAM input, since some SRAM views mark only one clock pin
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_pins
    }
  }
}
if {$macro_pins == 0} {
  fail "no clocked SRAM pin at $corner"
}

# latest arrival, late derate included, and its spread over the domain
foreach clock {core_clk pkt_clk reg_clk} {
  set early ""
  set late ""
  dict for {name pin} $sinks {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$late eq "" || $arrival > $late} {
      set late $arrival
      set late_pin $name
    }
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  if {$late eq ""} {
    fail "no sink of $clock at $corner"
  }
  puts [format "%s %-8s latency %6.1f to %6.1f ps, skew %5.1f ps, latest at %s" \
    $corner $clock $early $late [expr {$late - $early}] $late_pin]
}
