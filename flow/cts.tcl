source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/place.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock gates in SLVT
# the RTL's wrapper names the RVT gate, 46 ps at SS in run 10. its SLVT twin has the same footprint and
# pins, and the tree is balanced with the cell that is routed.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\S+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
  }
}

# clock wires estimated on M5
# the platform's clock estimate is 51 ohm/um, M5 has 19, and the tree is routed there.
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# the tree builder would give the srams a tree of their own, clocked apart from their read registers.
# their clock pins are left out now and hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# root driver
# the select gate would drive a long wire to the middle of the tree. a strong buffer beside it takes
# that wire, so that the select sees a short one. the buffer drives the select's old net, which roots the
# tree, and is fixed, since the tree builder would move it to the middle of the sinks.
set select [$block findInst [get_full_name [get_cells -filter "ref_name =~ NAND3*" *u_clock_mux*u_select]]]
set dbu [$block getDbUnitsPerMicron]
lassign [$select getLocation] select_x select_y
set root_net [[$select findITerm Y] getNet]
insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $clock_root_buffer -buffer_name clock_root_buffer \
  -location [list [expr {double($select_x) / $dbu}] [expr {double($select_y) / $dbu - 0.27}]]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
$root_buffer setPlacementStatus FIRM

# tree
# one tree from the buffer after the core clock select, one from the test clock select and one from each
# clock gate. naming the roots keeps the tree builder from buffering clk_a and clk_b ahead of the select,
# which would add to the insertion delay. it splits the list at spaces and takes escaped names as they stand.
set roots [list [$root_net getName]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_test_clock_mux* [$inst getName]] && [string match AO22* $master]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  } elseif {[string match ICG* $master]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $roots] -buf_list $clock_buffers -root_buf $clock_tree_root -sink_clustering_enable
repair_clock_nets

# inverting pair in the top of the tree
# every buffer passes a falling edge later than a rising one, and the tree took 18 ps off the low phase of
# the muxed clock (run 12). the root buffer and, in the register tree, the buffers two branchings down (or
# fewer, where a clock pin hangs higher) become inverters, so that the levels between carry the clock
# inverted and give back about what the levels below take. the tree builder's own root buffer, right
# ahead of the register tree's first buffer, goes, which saves 13 ps of insertion at SS.
set branch_depth 2
set inverter_for {
  BUFx24_ASAP7_75t_SL INVx13_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL INVx13_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL INVx11_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL INVx8_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL INVx4_ASAP7_75t_SL
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
proc make_inverter {inst} {
  global inverter_for
  set master [[$inst getMaster] getName]
  if {![dict exists $inverter_for $master]} {
    utl::error FLW 66 "[$inst getName] ($master) has no inverter to take its place"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $inverter_for $master]]
}

foreach load [net_loads $root_net] {
  if {![is_buffer $load]} {
    utl::error FLW 67 "[[$load getInst] getName] hangs on the root net"
  }
  set inst [$load getInst]
  set output [[$inst findITerm Y] getNet]
  set below [net_loads $output]
  if {[llength $below] == 1 && [is_buffer [lindex $below 0]]} {
    [lindex $below 0] connect $root_net
    utl::info FLW 68 "[$inst getName] removed ahead of [[[lindex $below 0] getInst] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# the clock gates' tree is inverted one branching down only. two down, its gated registers saw 9 ps
# less rise and fall difference than the others at SS, and the late gates could not move up across the
# inverters, which put 366 ps of insertion on them (trial on commit c2ad115).
proc drives_gates {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [net_loads $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
    if {[is_buffer $iterm] && [drives_gates [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set inverted {}
foreach load [net_loads $root_net] {
  set level [list [$load getInst]]
  set depth_limit [expr {[drives_gates [$load getInst]] ? 1 : $branch_depth}]
  for {set depth 1} {$depth <= $depth_limit} {incr depth} {
    set next {}
    set all_buffers 1
    foreach inst $level {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [net_loads $net] {
        lappend next [$iterm getInst]
        if {![is_buffer $iterm]} {
          set all_buffers 0
        }
      }
    }
    if {!$all_buffers || [llength $next] == 0} break
    set level $next
  }
  foreach inst $level {
    make_inverter $inst
    lappend inverted [$inst getName]
  }
}
make_inverter $root_buffer
utl::info FLW 68 "root buffer and [llength $inverted] buffers made inverters: [join $inverted]"

# gated branches and srams balanced against the register tree
# the tree builder hangs the clock gates on a shallow tree of their own and balances neither their
# branches nor the sram clock pins against the registers (run 10: gated registers from 262 ps, the
# ungated ones at 300 to 310). the middle of the ungated registers' arrivals is the target. an early
# gate gets delay buffers ahead of its clock pin, which also leaves its enable path more time, and a late
# one moves up its tree by a level. each sram clock pin gets a buffer of its own, driven from the
# register tree net that comes nearest to the target. three passes correct for the load and the wire
# that each change adds.
set ::clock_tree_built 1
read_constraints $::env(SDC)
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# latest rising arrival of the core clock at SS, in ps
proc core_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 62 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ SS \S+ CLK_A \^ \(clock prop\)} [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latency eq "" || $arrival > $latency} {
      set latency $arrival
    }
  }
  $paths finish
  return $latency
}

# inverters between a net and the select, or nothing for a net off the core tree
proc net_inversions {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *u_clock_mux.u_select [$driver getName]]} {
      return $count
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr count
    } elseif {![regexp {^(BUF|HB|ICG)} $master]} {
      return ""
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# clock pins below a net, through buffers
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[tree_sinks [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set core_source [tree_source $root_net]
# each clock gate gets a buffer of its own beside it. a gate on a long tree net saw 110 ps edges, and its
# falling output then came 7 to 12 ps later than its rising one; behind a local buffer the two match.
set gate_master [[ord::get_db] findMaster $clock_delay_buffer]
set moved {}
set gate_index 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $gate_master "clock_gate_driver_$gate_index"]
    set buffer_net [odb::dbNet_create $block "clock_gate_driver_net_$gate_index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved [list [$buffer findITerm A] [$inst findITerm GCLK]]
    incr gate_index
  }
}

# each sram clock pin gets a buffer of its own beside it, so that its load slows no register leaf
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set sram_index 0
set sram_buffers {}
dict for {name net} $sram_clocks {
  if {[tree_source $net] ne $core_source} {
    utl::error FLW 60 "sram $name is clocked from outside the core tree"
  }
  set pin [[$block findInst $name] findITerm clk]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$sram_index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  set pin_box [$pin getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend moved [list [$buffer findITerm A] [$buffer findITerm Y]]
  lappend sram_buffers [$buffer getName]
  incr sram_index
}

# distance from a point to the nearest pin of a net, in database units
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set balance_radius 30.0
set distance_weight 0.5
set balance_tolerance 7.0
set sram_buffer_delay 25.0
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_step 15.0
set clock_gate_inverter INVx2_ASAP7_75t_SL
set delay_index 0
set delays {}
set balance_passes 3
for {set pass 1} {$pass <= $balance_passes + 1} {incr pass} {
  # the pass after the last one only reads the result
  set checking [expr {$pass > $balance_passes}]
  set latest 0.0
  set late_now {}
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # the ungated registers set the target
  set gated {}
  foreach entry $moved {
    lassign $entry pin output
    dict set gated [[$pin getInst] getName] 1
    dict set gated [[$output getInst] getName] 1
    if {$output ne ""} {
      foreach sink [tree_sinks [$output getNet]] {
        dict set gated [[$sink getInst] getName] 1
      }
    }
  }
  set arrivals {}
  foreach sink [tree_sinks $root_net] {
    if {[dict exists $gated [[$sink getInst] getName]]} continue
    set arrival [core_arrival $sink]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set target [expr {($early + $late) / 2.0}]
  utl::info FLW 63 [format "pass %d: %d ungated core sinks from %.1f to %.1f ps, target %.1f ps" \
    $pass [llength $arrivals] $early $late $target]

  # candidate nets: the register tree below the root
  set candidates {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    if {[tree_source $net] ne $core_source} continue
    # the register tree only, in phase: a load on the gates' tree would move every gate on that net
    if {[drives_gates $driver]} continue
    set inversions [net_inversions $net]
    if {$inversions eq "" || $inversions % 2} continue
    set arrival [core_arrival [$driver findITerm Y]]
    if {$arrival eq ""} continue
    lassign [$driver getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }

  set errors {}
  set taken {}
  foreach entry $moved {
    lassign $entry pin output
    if {[$pin getNet] ne "NULL"} {
      dict set taken [[$pin getNet] getName] 1
    }
  }
  set plans {}
  foreach entry $moved {
    lassign $entry pin output

    # an sram's buffer starts off the tree, and aims at the target less its own delay
    if {[$pin getNet] eq "NULL"} {
      lappend plans [list $pin $output [expr {$target - $sram_buffer_delay}]]
      continue
    }
    set here [core_arrival $pin]
    set below 0.0
    set sinks {}
    foreach sink [tree_sinks [$output getNet]] {
      set arrival [core_arrival $sink]
      if {$arrival ne ""} {
        lappend sinks $arrival
      }
    }
    set below [expr {([tcl::mathfunc::min {*}$sinks] + [tcl::mathfunc::max {*}$sinks]) / 2.0 - $here}]
    set error [expr {$here + $below - $target}]
    lappend errors [format "%.1f" $error]
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$sinks])}]
    if {$error > $balance_tolerance && [string match ICG* [[[$output getInst] getMaster] getName]]} {
      lappend late_now [list $pin $output $error]
    }
    if {$checking || abs($error) < $balance_tolerance} continue
    if {[[$pin getInst] getName] in $sram_buffers} {
      lappend plans [list $pin $output [expr {[core_arrival [[driver_of [$pin getNet]] findITerm Y]] - $error}]]
      continue
    }

    # clock gates: delay buffers in front of the clock pin, or one level up the tree
    set gate [[$pin getInst] getName]
    set count [expr {round(-$error / $delay_step)}]
    if {$count > 0} {
      for {set step 0} {$step < $count} {incr step} {
        set delay [odb::dbInst_create $block $delay_master "clock_delay_[incr delay_index]"]
        set delay_net [odb::dbNet_create $block "clock_delay_net_$delay_index"]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect [$pin getNet]
        [$delay findITerm Y] connect $delay_net
        $pin connect $delay_net
        lassign [[$pin getInst] getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        dict lappend delays $gate $delay
      }
    } elseif {$count < 0} {
      for {set step 0} {$step < -$count} {incr step} {
        set driver [driver_of [$pin getNet]]
        if {[dict exists $delays $gate] && [llength [dict get $delays $gate]]} {
          set delay [lindex [dict get $delays $gate] end]
          dict set delays $gate [lrange [dict get $delays $gate] 0 end-1]
          set delay_net [$pin getNet]
          $pin connect [[$delay findITerm A] getNet]
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $delay_net
        } elseif {[string match clkbuf* [$driver getName]] && [net_inversions [[$driver findITerm A] getNet]] % 2 == 0} {
          $pin connect [[$driver findITerm A] getNet]
          break
        }
      }
    }
  }

  foreach plan $plans {
    lassign $plan pin output wanted
    set pin_box [$pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    # nearer nets first, each taking one moved pin, then any net within reach
    set best ""
    foreach shared {0 1} {
      set best_cost 0
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $balance_radius} continue
        if {!$shared && [dict exists $taken [$net getName]] && $net ne [$pin getNet]} continue
        set cost [expr {abs($arrival - $wanted) + $distance_weight * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      utl::error FLW 64 "no register tree net within $balance_radius um of [[$pin getInst] getName]"
    }
    if {[$pin getNet] ne "NULL"} {
      dict unset taken [[$pin getNet] getName]
    }
    dict set taken [$best getName] 1
    $pin connect $best
  }
  if {$checking} {
    utl::info FLW 65 "result: errors, ps: [join $errors]"
    utl::info FLW 71 [format "result: latest core clock pin at %.1f ps, SS, placement estimate" $latest]
    set late_gates $late_now
  } else {
    utl::info FLW 65 "pass $pass: errors before the move, ps: [join $errors]"
  }
}

# late gates onto the register tree, behind an inverter
# a gate still late by more than three times the tolerance after the balancing, on a net of the clock
# gates' tree, moves to the nearest register tree net within reach that carries the clock inverted (the nets
# above the register tree's inverters), and its driver becomes an inverter. the clock gates' tree spreads
# each of its nets over half the core: the equalizer's delay line gate, 107 um from its inverter, had
# its clock 60 ps after that inverter's output, and its 290 registers came 29 ps after the target and
# set the insertion delay (run 13). hung on the net above the clock gates' tree's own inverters, such
# gates slowed that whole tree by 20 ps and took 4 ps off the shortest high phase (trial). delay buffers
# between the driver and the gate then bring each moved gate back to the target, in two rounds; ahead
# of the driver, where the clock is inverted, they took 4 ps off the high phase of its registers (trial).
set gate_driver_inverter [[ord::get_db] findMaster $clock_gate_inverter]
set move_radius 40.0
set tap_master [[ord::get_db] findMaster [dict get $inverter_for [lindex $clock_buffers 1]]]
set tap_index 0
set isolation_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set tap_wire_delay 0.3
set tap_pair_length 100.0

# latest arrival of the core clock's rising edge at a pin that carries it inverted, at SS, in ps
proc inverted_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator fall max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ SS \S+ CLK_A \^ \(clock prop\)} [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latency eq "" || $arrival > $latency} {
      set latency $arrival
    }
  }
  $paths finish
  return $latency
}

# place of the pin of a net nearest to a point, in database units
proc net_nearest_location {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location [list $ix $iy]
    }
  }
  return $location
}
set inverted_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(clkbuf|clock_root_buffer)} [$driver getName]]} continue
  if {[tree_source $net] ne $core_source} continue
  if {[drives_gates $driver]} continue
  set inversions [net_inversions $net]
  if {$inversions eq "" || $inversions % 2 != 1} continue
  lappend inverted_nets $net
}
set moved_up {}
set after_driver {}
foreach entry $late_gates {
  lassign $entry pin output error
  if {$error < 3 * $balance_tolerance} continue
  set gate_driver [$pin getInst]
  set driver [driver_of [$pin getNet]]
  if {$driver eq "" || ![string match clkbuf* [$driver getName]] || ![drives_gates $driver]} continue
  if {![string match BUF* [[$gate_driver getMaster] getName]]} continue
  lassign [$gate_driver getLocation] pin_x pin_y
  set best ""
  foreach net $inverted_nets {
    set distance [expr {double([net_distance $net $pin_x $pin_y]) / $dbu}]
    if {$distance <= $move_radius && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # out of reach: the inverted net that brings the clock to the gate's driver first, counting the wire
    # at tap_wire_delay, through a tap at its nearest pin, so that the long wire loads the tap and not
    # the top of the register tree. the delay rounds below then bring the gate to the target.
    # the tap is a small buffer and an inverter, and the gate's driver stays a buffer, so that the long
    # wire carries the clock in phase. a tap buffer alone delayed the rising edge on top of the
    # inverted levels above it, and the gate's registers lost 7.7 ps of high phase at SS; a tap
    # inverter alone loaded the inverted net with its large input and took about 1.5 ps of high phase
    # from the whole tree (tree-stage estimates).
    set best_cost ""
    foreach net $inverted_nets {
      set distance [expr {double([net_distance $net $pin_x $pin_y]) / $dbu}]
      set arrival [inverted_arrival [[driver_of $net] findITerm Y]]
      if {$arrival eq ""} continue
      set cost [expr {$arrival + $tap_wire_delay * $distance}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $net
        set best_distance $distance
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 79 "no inverted register tree net for [[$output getInst] getName]"
    }
    lassign [net_nearest_location $best $pin_x $pin_y] tap_x tap_y
    set isolation [odb::dbInst_create $block $isolation_master "clock_tap_buffer_[incr tap_index]"]
    set isolation_net [odb::dbNet_create $block "clock_tap_buffer_net_$tap_index"]
    $isolation_net setSigType CLOCK
    [$isolation findITerm A] connect $best
    [$isolation findITerm Y] connect $isolation_net
    $isolation setLocation $tap_x $tap_y
    $isolation setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master "clock_tap_$tap_index"]
    set tap_net [odb::dbNet_create $block "clock_tap_net_$tap_index"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $isolation_net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    # repeaters along a long tap wire
    # a gate driver at the end of run 17's 145 um tap wire saw so slow an edge that it passed the falling
    # edge 9.7 ps later than the rising one (routed, SS), and the delay line's registers lost that much
    # low phase; behind a 49 um wire the same buffer added 2.0 ps, and run 17's taps of up to 85 um kept
    # the phases. each full tap_pair_length of wire gets a pair of inverters, spread evenly on the line
    # from the tap to the gate's driver, which keeps the clock in phase and every piece of wire shorter
    # than 70 um.
    set wire [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
    set repeaters [expr {2 * int($wire / $tap_pair_length)}]
    set feed $tap_net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $tap_master "clock_tap_repeater_${tap_index}_$step"]
      set repeater_net [odb::dbNet_create $block "clock_tap_repeater_net_${tap_index}_$step"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $repeater_net
      $repeater setLocation [expr {round($tap_x + $fraction * ($pin_x - $tap_x))}] \
        [expr {round($tap_y + $fraction * ($pin_y - $tap_y))}]
      $repeater setPlacementStatus PLACED
      set feed $repeater_net
    }
    $pin connect $feed
    lappend moved_up [list $pin $output]
    utl::info FLW 78 [format "%s: %s, %.1f ps late, now behind the inverting tap %s on %s, %.1f um away, %d repeaters" \
      [[$output getInst] getName] [$gate_driver getName] $error [$tap getName] [$best getName] $best_distance $repeaters]
    continue
  }
  $gate_driver swapMaster $gate_driver_inverter
  $pin connect $best
  lappend moved_up [list $pin $output]
  utl::info FLW 76 [format "%s: %s, %.1f ps late, now an inverter on %s, %.1f um away" [[$output getInst] getName] \
    [$gate_driver getName] $error [$best getName] $best_distance]
}
for {set round 1} {$round <= 3 && [llength $moved_up]} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $moved_up {
    lassign $entry pin output
    set sinks {}
    foreach sink [tree_sinks [$output getNet]] {
      set arrival [core_arrival $sink]
      if {$arrival ne ""} {
        lappend sinks $arrival
      }
    }
    set error [expr {([tcl::mathfunc::min {*}$sinks] + [tcl::mathfunc::max {*}$sinks]) / 2.0 - $target}]
    set gate [[$pin getInst] getName]
    utl::info FLW 77 [format "round %d: %s %.1f ps off the target, latest sink %.1f ps" $round \
      [[$output getInst] getName] $error [tcl::mathfunc::max {*}$sinks]]
    # the last round only reads the result
    if {$round == 3} continue
    set count [expr {round(-$error / $delay_step)}]
    set clock_pin [[$output getInst] findITerm CLK]
    for {set step 0} {$step < $count} {incr step} {
      set delay [odb::dbInst_create $block $delay_master "clock_delay_[incr delay_index]"]
      set delay_net [odb::dbNet_create $block "clock_delay_net_$delay_index"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect [$clock_pin getNet]
      [$delay findITerm Y] connect $delay_net
      $clock_pin connect $delay_net
      lassign [[$pin getInst] getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      dict lappend after_driver $gate $delay
    }
    for {set step 0} {$step < -$count} {incr step} {
      if {![dict exists $after_driver $gate] || [llength [dict get $after_driver $gate]] == 0} break
      set delay [lindex [dict get $after_driver $gate] end]
      dict set after_driver $gate [lrange [dict get $after_driver $gate] 0 end-1]
      set delay_net [$clock_pin getNet]
      $clock_pin connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
  }
}

# the clock gates' own tree, now without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# clock polarity
# every clock pin below the select must see an even number of inverters. the tree builder's dummy loads
# drive nothing and are left out.
set odd {}
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} continue
  set pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] eq "NULL"} continue
  set count [net_inversions [$pin getNet]]
  if {$count eq ""} continue
  incr checked
  if {$count % 2} {
    lappend odd [$inst getName]
  }
}
if {[llength $odd]} {
  utl::error FLW 69 "[llength $odd] of $checked clock pins see an odd number of inverters: [lrange $odd 0 9]"
}
utl::info FLW 69 "$checked clock pins of the core tree see the clock in phase"

# legalize the tree
$root_buffer setPlacementStatus PLACED
detailed_placement
check_placement -verbose
global_connect
check_supplies

# constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair at SS and FF
# both corners are loaded, so setup is repaired at SS and hold at FF in one pass. the hold margin covers
# the change from estimated to extracted wires.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
utl::info FLW 40 [format "%d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > 32} {
  utl::error FLW 41 "SLVT share above 32%"
}

# reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/cts.odb
file copy -force $::env(SDC) $build/cts.sdc
