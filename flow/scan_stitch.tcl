# chains are stitched by location after global placement. core flops are cut into equal vertical strips,
# one chain each, that run up the west half of the strip and back down the east half, so that every chain
# starts and ends near its pins on the south edge. the HCLK flops form the last chain, so that no chain
# crosses between the two trees. chains invert, since SDFHx1 has only QN.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree each flop hangs on
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *u_select [$driver getName]]} {
      return [$driver getName]
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {BUF*} $master] || [string match {CKINV*} $master] || [string match {INV*} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y]
  if {[string match *u_test_clock_mux* $root]} {
    lappend bus_flops $entry
  } elseif {[string match *u_clock_mux* $root]} {
    lappend core_flops $entry
  } else {
    utl::error FLW 30 "scan flop [$inst getName] is on no known clock tree"
  }
}
if {![llength $bus_flops]} {
  utl::error FLW 31 "no scan flop on the HCLK tree"
}

# strips of equal count, each a chain up and back down
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $bus_flops]

# port nets
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 32 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the tie cells and buffers that held a scan output low, once they drive nothing
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      remove_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

set scan_mode [port_net scan_mode]
set output_master [[ord::get_db] findMaster $scan_output_cell]
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach entry $chain {
    set inst [$block findInst [lindex $entry 0]]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [port_net "scan_out\[$index\]"]
  foreach iterm [$output getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set gate [odb::dbInst_create $block $output_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $output
  set tail [$block findInst [lindex $chain end 0]]
  $gate setLocation {*}[$tail getLocation]
  $gate setPlacementStatus PLACED

  puts $report "chain $index [llength $chain] [join [lmap entry $chain {lindex $entry 0}]]"
  incr index
}
close $report
utl::info FLW 33 "[llength $core_flops] core flops in $core_chains chains, [llength $bus_flops] in the HCLK chain"
