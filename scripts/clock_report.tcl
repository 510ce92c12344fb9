set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/hic"}]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "$build/final.spef"}]
set report_dir build/clock_report
set modes {func_A func_B}
file mkdir $report_dir

# one mode
# each mode is read in a session of its own, as sign-off reads it. the session writes the late latency at
# SS from the clock port to every register and sram clock pin, with the clock that gives it.
if {[info exists ::env(CLOCK_MODE)]} {
  source flow/settings.tcl
  source flow/checks.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  set mode $::env(CLOCK_MODE)

  source flow/libraries.tcl
  read_db $database
  read_spef -corner SS $parasitics
  read_spef -corner FF $parasitics
  set ::clock_tree_built 1
  read_constraints constraints/hic_$mode.sdc
  sta::worst_slack_cmd max

  # registers on the stream ports
  set port_registers {}
  set inputs [get_ports {obs_t* rxi_t* rxo_tready}]
  set outputs [get_ports {obs_tready rxi_tready rxo_tdata* rxo_tvalid}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }

  # latency of the rising clock edge at each clock pin
  set channel [open $report_dir/$mode.txt w]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set master [[$cell cell] name]
    if {[string match ICG* $master]} continue
    set latency ""
    set latency_clock ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ SS \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latency eq "" || $arrival > $latency} {
        set latency $arrival
        set latency_clock $clock
      }
    }
    $paths finish
    if {$latency eq ""} continue
    set negative [string match DFFL* $master]
    set port [dict exists $port_registers [get_full_name $cell]]
    puts $channel "[get_full_name $pin] $latency_clock $latency $negative $port"
  }
  close $channel
  exit 0
}

# limits in ps
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set difference_limit [expr {[info exists ::env(MODE_DIFFERENCE_LIMIT)] ? $::env(MODE_DIFFERENCE_LIMIT) : 25.0}]

# sessions
foreach mode $modes {
  file delete $report_dir/$mode.txt
  set ::env(CLOCK_MODE) $mode
  if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
    puts "clock report of $mode failed: $message"
    exit 1
  }
  unset ::env(CLOCK_MODE)
}

# insertion and skew
set misses 0
set core_clocks {func_A CLK_A func_B CLK_B}
foreach mode $modes {
  set channel [open $report_dir/$mode.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    puts "$mode: no clock pin has a latency"
    exit 1
  }
  set longest 0.0
  set longest_pin ""
  set core {}
  set ports($mode) {}
  foreach line $lines {
    lassign $line pin clock latency negative port
    if {$latency > $longest} {
      set longest $latency
      set longest_pin $pin
    }
    if {$clock eq [dict get $core_clocks $mode] && !$negative} {
      lappend core $latency
      if {$port} {
        dict set ports($mode) $pin $latency
      }
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
  puts [format "%s: %d clock pins, insertion %.1f ps at %s (limit %.1f)" $mode [llength $lines] $longest $longest_pin $insertion_limit]
  puts [format "%s: %d pins on %s, skew %.1f ps (limit %.1f)" $mode [llength $core] [dict get $core_clocks $mode] $skew $skew_limit]
  if {$longest > $insertion_limit} {
    puts "$mode: insertion delay over the limit"
    incr misses
  }
  if {$skew > $skew_limit} {
    puts "$mode: skew over the limit"
    incr misses
  }
}

# mode difference at the port registers
set largest 0.0
set largest_pin ""
dict for {pin latency} $ports(func_A) {
  if {![dict exists $ports(func_B) $pin]} {
    puts "port register clock pin $pin has no latency in func_B"
    incr misses
    continue
  }
  set difference [expr {abs($latency - [dict get $ports(func_B) $pin])}]
  if {$difference > $largest} {
    set largest $difference
    set largest_pin $pin
  }
}
puts [format "port registers: %d, largest mode difference %.1f ps at %s (limit %.1f)" \
  [dict size $ports(func_A)] $largest $largest_pin $difference_limit]
if {[dict size $ports(func_A)] == 0} {
  puts "no port register found"
  incr misses
}
if {$largest > $difference_limit} {
  puts "mode difference over the limit"
  incr misses
}

if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: within the limits"
