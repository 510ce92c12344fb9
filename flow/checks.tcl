# every warning while the constraints are read is an error: an object that matches nothing leaves a
# constraint out without stopping the tools.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "reading $file: $message"
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    utl::error FLW 2 "reading $file: $warning"
  }
}

# check_setup counts an endpoint that only an asynchronous input reaches as unconstrained, though its
# set_max_delay bounds it. such endpoints pass when a bounded path reaches them.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set section ""
  set failures {}
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {[string match "*unconstrained endpoints*" $section]} {
      set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
      if {[llength [find_timing_paths -to $endpoint -path_delay max]]} continue
    }
    lappend failures "$section $pin"
  }
  if {[llength $failures]} {
    puts [join [lrange $failures 0 19] "\n"]
    utl::error FLW 3 "[llength $failures] timing checks fail: constraints leave paths untimed"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 4 "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 6 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 7 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 8 "$unconnected supply pins are not on a supply net"
  }
}

# hold repair with the delay cells free, and the cells the tools may not add barred again after it
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use_cells
}
