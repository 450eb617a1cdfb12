# ----------------------------------------------------------------------------
# clock_report.tcl  Utilization, clock skew and insertion delay
# ----------------------------------------------------------------------------

# Usage, from the project's root:
#   openroad -no_init -no_splash -exit scripts/clock_report.tcl
# MDU_STA_ODB names a database with its clock tree built
# (build/mdu/final.odb by default). MDU_CLOCK_REPORT_SELFTEST=1 runs the
# report with 1 ps limits and on MDU_CLOCK_PLACED_ODB, which has no tree
# (build/mdu/place.odb by default), and passes only if both fail.

set root     [file normalize [file join [file dirname [info script]] ..]]
set script   [file join $root scripts clock_report.tcl]
set platform /opt/orfs/flow/platforms/asap7
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Limits, in ps
# With the 30 ps setup uncertainty, skew then takes under a tenth of the cycle.
set max_skew      [setting MDU_CLOCK_MAX_SKEW 60]
# A BUFx12 tree on M5 wires reaches about 300 ps at 52,000 cells.
set max_insertion [setting MDU_CLOCK_MAX_INSERTION 400]

set odb     [setting MDU_STA_ODB build/mdu/final.odb]
set out     [setting MDU_STA_OUT build/own_sta/clock_report]
set corners [setting MDU_STA_CORNERS {slow fast}]
set clocks  {clk pclk}

# ============================================================================
# Session: func mode at one corner
# ============================================================================

if {[info exists ::env(MDU_CLOCK_REPORT_SESSION)]} {
  set corner $::env(MDU_CLOCK_REPORT_SESSION)
  set rows [open $out/$corner.rows w]
  fconfigure $rows -buffering line

  source $platform/liberty_suppressions.tcl
  foreach library $::env(MDU_STA_LIBS) {
    read_liberty $library
  }
  read_db $odb
  set block [ord::get_db_block]

  # Wire estimates
  # The clock tree is routed on M4 and above, so its wires take M5's
  # values as in the flow's tree step. M8 and M9 have no resistance in
  # the platform.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # ==========================================================================
  # Area and cell count
  # ==========================================================================

  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set area  [dict create logic 0.0 macro 0.0 physical 0.0]
  set count [dict create logic 0 macro 0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" :
                    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ? "physical" : "logic"}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr count $kind
  }
  puts $rows [list area $core_area {*}[dict values $area]]
  puts $rows [list count {*}[dict values $count]]

  sta::redirect_string_begin
  report_design_area
  set design_area [string trim [sta::redirect_string_end]]
  puts $rows [list flow_area $design_area]

  # ==========================================================================
  # Clock sinks
  # ==========================================================================

  # Sinks below each clock port, through buffers, inverters and clock
  # gates. A sink behind a gate is gated, an SRAM clock pin is sram.
  set sinks   [dict create]
  set buffers [dict create]
  foreach clock $clocks {
    dict set buffers $clock 0
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set pending [list [list [$bterm getNet] free]]
    set seen    [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending end] net class
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
          if {[string match ICG* $name]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set next gated
          } else {
            dict incr buffers $clock
            set next $class
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $next]
            }
          }
        } else {
          set kind [expr {[$master isBlock] ? "sram" : $class}]
          dict lappend sinks $clock [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind]
        }
      }
    }
  }

  set built 1
  foreach clock $clocks {
    puts $rows [list tree $clock [dict get $buffers $clock]]
    if {[dict get $buffers $clock] == 0} {
      set built 0
    }
  }
  if {!$built} {
    puts $rows [list done]
    close $rows
    exit 0
  }

  # ==========================================================================
  # Constraints and parasitics
  # ==========================================================================

  # A SPEF goes in ahead of the SDC, so that the port budgets' reference
  # registers are picked on the real clock arrivals. An estimate needs the
  # clocks first to tell clock wires from signal wires.
  set spef [setting MDU_STA_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  if {$spef eq "" && [grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } elseif {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts $rows [list note "parasitics: $parasitics"]

  # ==========================================================================
  # Insertion delay
  # ==========================================================================

  # Late latency of the rising clock edge at a pin, which is the latest
  # arrival of a propagated clock path that is not inverted on its way.
  proc latency {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      return ""
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    return $latest
  }

  # The path iterators read arrivals that only a timing update fills in.
  sta::find_timing
  foreach clock $clocks {
    if {![dict exists $sinks $clock]} continue
    set times [dict create free {} gated {} sram {}]
    set lost 0
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin_name kind
      set time [latency $pin_name $clock]
      if {$time eq ""} {
        incr lost
        continue
      }
      dict lappend times $kind $time
    }
    dict for {kind values} $times {
      if {![llength $values]} continue
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $rows [list latency $clock $kind [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    }
    puts $rows [list untimed $clock $lost]
  }

  # ==========================================================================
  # OpenSTA's skew
  # ==========================================================================

  # Its figure adds the clock uncertainty and the early and late derates
  # between launch and capture, so it is shown beside the spread.
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check
    set report [sta::redirect_string_end]
    set clock ""
    foreach line [split $report \n] {
      if {[regexp {^Clock (\S+)} $line -> clock]} continue
      if {$clock ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew]} {
        puts $rows [list skew $clock $check $skew]
      }
    }
  }

  sta::redirect_string_begin
  report_clock_latency
  puts [sta::redirect_string_end]

  puts $rows [list done]
  close $rows
  exit 0
}

# ============================================================================
# Libraries
# ============================================================================

file mkdir $out
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set libraries [dict create]
foreach corner $corners {
  set key MDU_STA_[string toupper $corner]_LIBS
  if {[info exists ::env($key)]} {
    dict set libraries $corner $::env($key)
  }
}
if {[dict size $libraries] < [llength $corners]} {
  set printed ""
  catch {
    set printed [exec make -s --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=flow/config.mk \
                   WORK_HOME=$out/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES 2>/dev/null]
  }
  foreach line [split $printed \n] {
    if {[regexp {^(SLOW|FAST)_LIB_FILES: (.*)$} $line -> corner files]} {
      dict set libraries [string tolower $corner] [string trim $files]
    }
  }
}

set failed {}
if {![file exists $odb]} {
  lappend failed "database $odb does not exist"
}
foreach corner $corners {
  if {![dict exists $libraries $corner] || [dict get $libraries $corner] eq ""} {
    lappend failed "no libraries for corner $corner"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# Extraction has one set of rules for every corner, so a routed database
# is extracted once here and each session reads the result.
if {![llength $failed] && [setting MDU_STA_SPEF_SLOW ""] eq "" && [setting MDU_STA_SPEF_FAST ""] eq ""} {
  read_db $odb
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $out/extracted.spef
      set ::env(MDU_STA_SPEF_SLOW) $out/extracted.spef
      set ::env(MDU_STA_SPEF_FAST) $out/extracted.spef
      break
    }
  }
}

# ============================================================================
# Self-test
# ============================================================================

# Each bad input must end in a failure for the reason given.
if {[setting MDU_CLOCK_REPORT_SELFTEST 0]} {
  set cases [list \
    tight_limits [list MDU_CLOCK_MAX_SKEW=1 MDU_CLOCK_MAX_INSERTION=1] "over the limit" \
    no_tree      [list MDU_STA_ODB=[setting MDU_CLOCK_PLACED_ODB build/mdu/place.odb] MDU_STA_SPEF_SLOW= MDU_STA_SPEF_FAST=] \
                 "no clock tree"]
  foreach failure $failed {
    puts "fail: $failure"
  }
  set failures [llength $failed]
  set slow_libraries [expr {[dict exists $libraries slow] ? [dict get $libraries slow] : ""}]
  foreach {name settings reason} $cases {
    set log $out/selftest_$name.log
    set status [catch {
      exec env MDU_CLOCK_REPORT_SELFTEST=0 MDU_STA_OUT=$out/selftest_$name MDU_STA_CORNERS=slow \
        MDU_STA_SLOW_LIBS=$slow_libraries {*}$settings \
        openroad -no_init -no_splash -exit $script >& $log
    }]
    set text [string trim [exec cat $log]]
    set last [lindex [split $text \n] end]
    if {$status && $last eq "CLOCK REPORT FAIL" && [string first $reason $text] >= 0} {
      puts "selftest $name: failed as intended, '$reason' ([join $settings])"
    } else {
      puts "selftest $name: did not fail for '$reason', last line '$last'"
      incr failures
    }
  }
  if {$failures} {
    puts "CLOCK REPORT SELFTEST FAIL"
    exit 1
  }
  puts "CLOCK REPORT SELFTEST PASS"
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

# One openroad session for each corner, so that no view mixes corners.
set timeout [setting MDU_STA_TIMEOUT 7200]

proc relay {name channel log} {
  if {[gets $channel line] >= 0} {
    puts $log $line
    return
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set ::exit_status($name) [catch {close $channel}]
    close $log
    incr ::running -1
  }
}

proc stop {name channel} {
  if {![info exists ::exit_status($name)]} {
    puts "$name: stopped after the time-out"
    catch {exec kill {*}[pid $channel]}
  }
}

set running 0
set started [clock seconds]
if {![llength $failed]} {
  foreach corner $corners {
    file delete $out/$corner.rows
    set ::env(MDU_CLOCK_REPORT_SESSION) $corner
    set ::env(MDU_STA_LIBS) [dict get $libraries $corner]
    set channel [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
    unset ::env(MDU_CLOCK_REPORT_SESSION) ::env(MDU_STA_LIBS)
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list relay $corner $channel [open $out/$corner.log w]]
    after [expr {$timeout * 1000}] [list stop $corner $channel]
    incr running
  }
  while {$running} {
    vwait running
  }
}

# ============================================================================
# Report
# ============================================================================

puts "database   $odb"
set results [dict create]
foreach corner $corners {
  set file $out/$corner.rows
  set lines {}
  if {[file exists $file]} {
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
  }
  if {[lsearch -exact $lines done] < 0} {
    lappend failed "$corner: session did not finish, see $out/$corner.log"
    continue
  }
  dict set results $corner $lines
}

# Area and count are the same at every corner.
set first [lindex [dict keys $results] 0]
if {$first ne ""} {
  foreach line [dict get $results $first] {
    switch -- [lindex $line 0] {
      area {
        lassign $line - core logic macro physical
        puts [format "core       %.1f um2" $core]
        puts [format "cells      %.1f um2, macros %.1f um2, taps, fill and decaps %.1f um2" $logic $macro $physical]
        puts [format "utilization %.1f%% cells and macros, %.1f%% with taps, fill and decaps (floorplan target 53%%)" \
          [expr {100.0 * ($logic + $macro) / $core}] [expr {100.0 * ($logic + $macro + $physical) / $core}]]
      }
      count {
        lassign $line - logic macro physical
        puts [format "instances  %d cells and %d macros, %d with taps, fill and decaps" $logic $macro [expr {$logic + $macro + $physical}]]
      }
      flow_area {
        puts "flow       [lindex $line 1]"
      }
    }
  }
}

dict for {corner lines} $results {
  foreach line $lines {
    switch -- [lindex $line 0] {
      note {
        puts "$corner: [lindex $line 1]"
      }
      tree {
        lassign $line - clock buffers
        puts "$corner: $clock has $buffers buffers and inverters in its tree"
        if {$buffers == 0} {
          lappend failed "$clock $corner: no clock tree in $odb, so every latency would be an ideal zero"
        }
      }
    }
  }
}

puts ""
puts [format "%-5s %-5s %-6s %6s %8s %8s %8s" clock corner sinks count "min ps" "mean ps" "max ps"]
set spread [dict create]
dict for {corner lines} $results {
  foreach line $lines {
    switch -- [lindex $line 0] {
      latency {
        lassign $line - clock kind number low mean high
        puts [format "%-5s %-5s %-6s %6d %8.1f %8.1f %8.1f" $clock $corner $kind $number $low $mean $high]
        foreach value [list $low $high] {
          dict lappend spread $clock,$corner $value
        }
      }
      untimed {
        lassign $line - clock lost
        if {$lost} {
          lappend failed "$clock $corner: $lost sinks without a propagated clock"
        }
      }
    }
  }
}

puts ""
puts [format "%-5s %-5s %10s %12s %12s %13s" clock corner "spread ps" "insertion ps" "setup skew" "hold skew"]
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $spread $clock,$corner]} continue
    set values [lsort -real [dict get $spread $clock,$corner]]
    set low  [lindex $values 0]
    set high [lindex $values end]
    set skews [dict create setup - hold -]
    foreach line [dict get $results $corner] {
      if {[lindex $line 0] eq "skew" && [lindex $line 1] eq $clock} {
        dict set skews [lindex $line 2] [lindex $line 3]
      }
    }
    puts [format "%-5s %-5s %10.1f %12.1f %12s %13s" $clock $corner [expr {$high - $low}] $high [dict get $skews setup] [dict get $skews hold]]
    if {$high - $low > $max_skew} {
      lappend failed [format "%s %s: spread %.1f ps over the limit of %s ps" $clock $corner [expr {$high - $low}] $max_skew]
    }
    if {$corner eq "slow" && $high > $max_insertion} {
      lappend failed [format "%s %s: insertion delay %.1f ps over the limit of %s ps" $clock $corner $high $max_insertion]
    }
  }
}
puts "spread and insertion: late latency at the register and SRAM clock pins; skew: report_clock_skew with uncertainty and derates"
puts [format "limits: spread %s ps at every corner, insertion %s ps at slow" $max_skew $max_insertion]
puts [format "%d s for %d sessions" [expr {[clock seconds] - $started}] [llength $corners]]

if {[llength $failed]} {
  foreach failure $failed {
    puts "fail: $failure"
  }
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
