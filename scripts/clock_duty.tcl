set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/hic"}]
set report_dir $build/clock_duty
set modes {func_A func_B}
set corners {SS TT FF}
set core_clocks {func_A CLK_A func_B CLK_B}

# one mode at one corner
# each session loads one corner's libraries alone, as sign-off and the timing views do. it writes the
# early and late arrival of each edge, less the time of the clock edge that launched it, at the select
# output, the root buffer output and every sink of the muxed clock.
if {[info exists ::env(DUTY_VIEW)]} {
  source flow/settings.tcl
  source flow/checks.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
  lassign $::env(DUTY_VIEW) mode corner
  set ::view_corner $corner
  source flow/libraries.tcl
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_constraints constraints/hic_$mode.sdc
  sta::worst_slack_cmd max
  set clock [dict get $core_clocks $mode]

  set select [get_cells -filter "ref_name =~ NAND3*" *u_clock_mux*u_select]
  set root [get_cells clock_root_buffer*]
  if {[llength $select] != 1 || [llength $root] != 1} {
    puts "clock duty: [llength $select] select gates and [llength $root] root buffers found, one of each expected"
    exit 1
  }
  set select_name [get_full_name $select]

  # sinks of the muxed clock: register and sram clock pins whose tree climbs to the select gate
  set on_tree {}
  proc reaches_select {net} {
    global on_tree select_name
    set visited {}
    while {$net ne "NULL"} {
      set name [$net getName]
      if {[dict exists $on_tree $name]} {
        set found [dict get $on_tree $name]
        break
      }
      lappend visited $name
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set found 0
        break
      }
      set inst [$driver getInst]
      if {[$inst getName] eq $select_name} {
        set found 1
        break
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set found 0
        break
      }
    }
    if {$net eq "NULL"} {
      set found 0
    }
    foreach name $visited {
      dict set on_tree $name $found
    }
    return $found
  }

  # arrivals of one clock edge. the root inverter carries the clock inverted, so its output is read on
  # either transition, and its high and low phases swap. a sink is read on the edge's own transition, so
  # that a sink on an inverted clock has no arrival and fails.
  proc arrival {pin edge side transitions} {
    global clock corner
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set edge_time [[sta::find_clock $clock] time $edge]
    set found ""
    foreach transition $transitions {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner path_clock path_mark]} continue
        if {$path_corner ne $corner || $path_clock ne $clock || $path_mark ne $mark} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
    return $found
  }
  proc write_point {channel kind pin} {
    set values {}
    foreach edge {rise fall} {
      foreach side {min max} {
        set time [arrival $pin $edge $side [expr {$kind eq "root" ? {rise fall} : $edge}]]
        if {$time eq ""} {
          puts "clock duty: no $edge arrival ($side) of the core clock at [get_full_name $pin]"
          exit 1
        }
        lappend values [format %.2f $time]
      }
    }
    puts $channel "$kind [get_full_name $pin] [join $values]"
  }

  file mkdir $report_dir
  set channel [open $report_dir/${mode}_$corner.txt w]
  puts $channel "period [sta::time_sta_ui [[sta::find_clock $clock] period]]"
  write_point $channel select [get_pins -of_objects $select -filter "direction == output"]
  write_point $channel root [get_pins -of_objects $root -filter "direction == output"]
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![reaches_select [$iterm getNet]]} continue
    write_point $channel sink $pin
    incr sinks
  }
  close $channel
  utl::info FLW 90 "$mode $corner: $sinks sinks of the muxed clock"
  exit 0
}

set phase_limit [expr {[info exists ::env(PHASE_LIMIT)] ? $::env(PHASE_LIMIT) : 400.0}]

# sessions
file mkdir $report_dir
foreach mode $modes {
  foreach corner $corners {
    file delete $report_dir/${mode}_$corner.txt
    set ::env(DUTY_VIEW) "$mode $corner"
    if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
      puts "clock duty of $mode at $corner failed: $message"
      exit 1
    }
    unset ::env(DUTY_VIEW)
  }
}

# phases
# both edges of one clock pass the same cells, so a phase is taken from arrivals of one side, early with
# early and late with late. mixing the sides would count the derates against the clock itself.
proc phases {half rise_early rise_late fall_early fall_late} {
  set high [expr {min($half + $fall_early - $rise_early, $half + $fall_late - $rise_late)}]
  set low [expr {min($half + $rise_early - $fall_early, $half + $rise_late - $fall_late)}]
  return [list $high $low]
}
set misses 0
set summary [open $report_dir/summary.txt w]
set heading [format "%-7s %-6s %-11s %15s %15s %7s %7s  %s" mode corner point "rise early/late" "fall early/late" high low pin]
puts $heading
puts $summary $heading
foreach mode $modes {
  foreach corner $corners {
    set file $report_dir/${mode}_$corner.txt
    if {![file exists $file]} {
      puts "clock duty: no figures for $mode at $corner"
      exit 1
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![regexp {^period ([0-9.]+)$} [lindex $lines 0] -> period]} {
      puts "clock duty: $file has no period"
      exit 1
    }
    set half [expr {$period / 2.0}]
    set rows {}
    set sinks 0
    foreach line [lrange $lines 1 end] {
      set values [lrange $line 2 end]
      if {[llength $line] != 6 || [lsearch -not -regexp $values {^-?[0-9]+\.[0-9]+$}] >= 0} {
        puts "clock duty: unread line in $file: $line"
        exit 1
      }
      lassign $line kind pin rise_early rise_late fall_early fall_late
      lassign [phases $half $rise_early $rise_late $fall_early $fall_late] high low
      set row [list $pin $rise_early $rise_late $fall_early $fall_late $high $low]
      if {$kind eq "sink"} {
        incr sinks
        if {![dict exists $rows "sink high"] || $high < [lindex [dict get $rows "sink high"] 5]} {
          dict set rows "sink high" $row
        }
        if {![dict exists $rows "sink low"] || $low < [lindex [dict get $rows "sink low"] 6]} {
          dict set rows "sink low" $row
        }
      } else {
        dict set rows $kind $row
      }
    }
    foreach point {select root "sink high" "sink low"} {
      if {![dict exists $rows $point] || $sinks == 0} {
        puts "clock duty: $file has no $point figures"
        exit 1
      }
      lassign [dict get $rows $point] pin rise_early rise_late fall_early fall_late high low
      set line [format "%-7s %-6s %-11s %7.1f/%7.1f %7.1f/%7.1f %7.1f %7.1f  %s" $mode $corner \
        [string map {" " :} $point] $rise_early $rise_late $fall_early $fall_late $high $low $pin]
      puts $line
      puts $summary $line
      set checked [dict get {select {high low} root {high low} "sink high" high "sink low" low} $point]
      if {("high" in $checked && $high < $phase_limit) || ("low" in $checked && $low < $phase_limit)} {
        incr misses
      }
    }
  }
}
close $summary

if {$misses} {
  puts [format "clock duty: %d points with a phase under %.1f ps" $misses $phase_limit]
  exit 1
}
puts [format "clock duty: every phase of the muxed clock is at least %.1f ps" $phase_limit]
