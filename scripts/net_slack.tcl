# ----------------------------------------------------------------------------
# net_slack.tcl  Slack through the stall and broadcast nets
# ----------------------------------------------------------------------------

# Usage, from the project's root:
#   openroad -no_init -no_splash -exit scripts/net_slack.tcl
# MDU_STA_ODB names the database (build/mdu/final.odb by default) and
# MDU_STA_SPEF_SLOW, MDU_STA_SPEF_FAST its parasitics if they exist.
# MDU_NET_SLACK_SELFTEST=1 runs bad inputs that must fail instead.

set root     [file normalize [file join [file dirname [info script]] ..]]
set script   [file join $root scripts net_slack.tcl]
set platform /opt/orfs/flow/platforms/asap7
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb     [setting MDU_STA_ODB build/mdu/final.odb]
set out     [setting MDU_STA_OUT build/own_sta/net_slack]
set modes   [setting MDU_STA_MODES {func shift}]
set corners [setting MDU_STA_CORNERS {slow fast}]
set groups  [list \
  stall     [setting MDU_NET_SLACK_STALL     {u_stall.stall_q*}] \
  broadcast [setting MDU_NET_SLACK_BROADCAST {u_sched.src_q* u_sched.src_blk*}]]

# ============================================================================
# Clock network
# ============================================================================

# Buffers and inverters between a clock port and its sinks, through clock
# gates. None means the tree is not built yet.
proc clock_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set count   0
  set pending [list [$bterm getNet]]
  set seen    [dict create]
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
      if {![string match ICG* $master]} {
        incr count
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

# ============================================================================
# Session: one mode at one corner
# ============================================================================

if {[info exists ::env(MDU_NET_SLACK_SESSION)]} {
  lassign [split $::env(MDU_NET_SLACK_SESSION) /] mode corner
  set rows [open $out/${mode}_$corner.rows w]
  fconfigure $rows -buffering line

  source $platform/liberty_suppressions.tcl
  foreach library $::env(MDU_STA_LIBS) {
    read_liberty $library
  }
  read_db $odb

  # Wire estimates
  # The clock tree is routed on M4 and above, so its wires take M5's
  # values as in the flow's tree step. M8 and M9 have no resistance in
  # the platform.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Constraints and parasitics
  # A SPEF goes in ahead of the SDC, so that the port budgets' reference
  # registers are picked on the real clock arrivals. An estimate needs the
  # clocks first to tell clock wires from signal wires.
  set buffers [clock_buffers clk]
  set ::clock_tree_built [setting MDU_STA_TREE [expr {$buffers > 0}]]
  puts $rows [list note "clock tree: $buffers buffers below clk, clock_tree_built $::clock_tree_built"]
  set spef [setting MDU_STA_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  }
  read_sdc constraints/$mode.sdc
  if {[setting MDU_STA_EXTRA ""] ne ""} {
    puts $rows [list note "extra constraint: $::env(MDU_STA_EXTRA)"]
    eval $::env(MDU_STA_EXTRA)
  }
  if {$spef eq "" && [grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } elseif {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts $rows [list note "parasitics: $parasitics"]

  # Registers of each group and the nets they drive
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set sources [dict create]
  foreach {group patterns} $groups {
    set cells {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend cells $cell
        }
      }
    }
    dict set sources $group $cells
    set outputs [get_pins -quiet -of_objects $cells -filter "direction==output"]
    set nets    0
    set stages  0
    set sinks   0
    set pending $outputs
    while {[llength $pending]} {
      set pin     [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach net [get_nets -quiet -of_objects $pin] {
        incr nets
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set library [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
          if {$library ne "" && ([$library is_buffer] || [$library is_inverter])} {
            incr stages
            lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
          } else {
            incr sinks
          }
        }
        incr sinks [llength [get_ports -quiet -of_objects $net]]
      }
    }
    set first [expr {[llength $cells] ? [get_full_name [lindex $cells 0]] : "-"}]
    puts $rows [list tree $group [llength $cells] $first $nets $stages $sinks]
  }

  # Worst slack, timed endpoints and the worst endpoint
  proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      return [list "" 0 -]
    }
    set worst     [lindex $ends 0]
    set endpoints [dict create]
    foreach end $ends {
      dict set endpoints [get_full_name [$end pin]] 1
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    return [list [format %.2f [sta::time_sta_ui [$worst slack]]] [dict size $endpoints] [get_full_name [$worst pin]]]
  }

  proc time_groups {rows mode corner view sources} {
    foreach {group cells} $sources {
      if {![llength $cells]} continue
      set outputs [get_pins -of_objects $cells -filter "direction==output"]
      set inputs  [get_pins -of_objects $cells -filter "direction==input"]
      foreach {side option pins} [list net -through $outputs register -to $inputs] {
        lassign [worst $option $pins -path_delay max] setup setup_count setup_pin
        lassign [worst $option $pins -path_delay min] hold hold_count hold_pin
        puts $rows [list row $group $side $mode $corner $view $setup $hold $setup_count $hold_count $setup_pin $hold_pin]
      }
    }
  }

  time_groups $rows $mode $corner sdc $sources

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
  # so in shift the gated registers lose their clock. The gates are timed
  # a second time with SE set to 0 in this session only, which leaves
  # ENA free and the clock passing, as a transparent gate does.
  if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name=~ICG*" *]
    foreach gate $gates {
      set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name==SE"]
    }
    puts $rows [list note "open gates: SE of [llength $gates] clock gates set to 0 in this session"]
    time_groups $rows $mode $corner open $sources
  }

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

# Each bad input runs func at the slow corner and must fail for the
# reason given.
if {[setting MDU_NET_SLACK_SELFTEST 0]} {
  set cases [list \
    tight_clock   MDU_STA_EXTRA       {set_clock_uncertainty -setup 900 [get_clocks clk]} "negative" \
    stopped_clock MDU_STA_EXTRA       {set_case_analysis 1 [get_ports scan_en]}          "untimed" \
    missing_stall MDU_NET_SLACK_STALL {u_stall.no_such_register*}                        "matches no register"]
  foreach failure $failed {
    puts "fail: $failure"
  }
  set failures [llength $failed]
  set slow_libraries [expr {[dict exists $libraries slow] ? [dict get $libraries slow] : ""}]
  foreach {name key value reason} $cases {
    set log $out/selftest_$name.log
    set status [catch {
      exec env MDU_NET_SLACK_SELFTEST=0 MDU_STA_OUT=$out/selftest_$name MDU_STA_MODES=func MDU_STA_CORNERS=slow \
        MDU_STA_SLOW_LIBS=$slow_libraries $key=$value \
        openroad -no_init -no_splash -exit $script >& $log
    }]
    set text [string trim [exec cat $log]]
    set last [lindex [split $text \n] end]
    if {$status && $last eq "NET SLACK FAIL" && [regexp -line "^fail: .*$reason" $text]} {
      puts "selftest $name: failed as intended, '$reason' ($key=$value)"
    } else {
      puts "selftest $name: did not fail for '$reason', last line '$last'"
      incr failures
    }
  }
  if {$failures} {
    puts "NET SLACK SELFTEST FAIL"
    exit 1
  }
  puts "NET SLACK SELFTEST PASS"
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

# One openroad session for each mode and corner, so that no view mixes
# corners. They run side by side on one thread each.
set jobs    [setting MDU_STA_JOBS 4]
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

set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue $mode/$corner
  }
}
set running 0
set started [clock seconds]
if {![llength $failed]} {
  while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $jobs} {
      set session [lindex $queue 0]
      set queue   [lrange $queue 1 end]
      lassign [split $session /] mode corner
      file delete $out/${mode}_$corner.rows
      set ::env(MDU_NET_SLACK_SESSION) $session
      set ::env(MDU_STA_LIBS) [dict get $libraries $corner]
      set channel [open |[list openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
      unset ::env(MDU_NET_SLACK_SESSION) ::env(MDU_STA_LIBS)
      fconfigure $channel -blocking 0 -buffering line
      fileevent $channel readable [list relay $session $channel [open $out/${mode}_$corner.log w]]
      after [expr {$timeout * 1000}] [list stop $session $channel]
      incr running
    }
    vwait running
  }
}

# ============================================================================
# Table
# ============================================================================

puts "database   $odb"
set trees [dict create]
set table {}
foreach mode $modes {
  foreach corner $corners {
    set file $out/${mode}_$corner.rows
    set lines {}
    if {[file exists $file]} {
      set handle [open $file]
      set lines [split [string trim [read $handle]] \n]
      close $handle
    }
    if {[lsearch -exact $lines done] < 0} {
      lappend failed "$mode $corner: session did not finish, see $out/${mode}_$corner.log"
      continue
    }
    foreach line $lines {
      switch -- [lindex $line 0] {
        note { puts "$mode $corner: [lindex $line 1]" }
        tree { dict set trees [lindex $line 1] [lrange $line 2 end] }
        row  { lappend table [lrange $line 1 end] }
      }
    }
  }
}

foreach {group patterns} $groups {
  if {![dict exists $trees $group]} continue
  lassign [dict get $trees $group] count first nets stages sinks
  puts [format "%-10s %d registers (%s ...), %d nets, %d buffers and inverters, %d sinks" $group $count $first $nets $stages $sinks]
  if {$count == 0} {
    lappend failed "$group: '$patterns' matches no register"
  }
}

# In shift the view with open gates is judged, and the view as read is
# shown beside it.
puts ""
puts [format "%-10s %-9s %-6s %-5s %-5s %10s %10s %13s  %s" group paths mode corner view "setup ps" "hold ps" endpoints status]
foreach row $table {
  lassign $row group side mode corner view setup hold setup_count hold_count setup_pin hold_pin
  set paths  [expr {$side eq "net" ? "from reg" : "into reg"}]
  set judged [expr {$mode ne "shift" || $view eq "open"}]
  set status ok
  if {$setup eq "" || $hold eq ""} {
    set status untimed
  } elseif {$setup < 0 || $hold < 0} {
    set status negative
  }
  if {!$judged} {
    set status "$status, not judged"
  } elseif {$status ne "ok"} {
    lappend failed "$group $paths $mode $corner: $status (setup '$setup' at $setup_pin, hold '$hold' at $hold_pin)"
  }
  set shown {}
  foreach value [list $setup $hold] {
    if {$value eq ""} {
      lappend shown untimed
    } else {
      lappend shown [format %.2f $value]
    }
  }
  puts [format "%-10s %-9s %-6s %-5s %-5s %10s %10s %6d/%-6d  %s" $group $paths $mode $corner $view {*}$shown $setup_count $hold_count $status]
}
puts [format "%d s for %d sessions" [expr {[clock seconds] - $started}] [expr {[llength $modes] * [llength $corners]}]]

if {[llength $failed]} {
  foreach failure $failed {
    puts "fail: $failure"
  }
  puts "NET SLACK FAIL"
  exit 1
}
puts "NET SLACK PASS"
exit 0
