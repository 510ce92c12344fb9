source flow/settings.tcl

set database build/hic/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    miss $text
  }
}

# flow settings
expect {$core_utilization == 0.54} "utilization target $core_utilization"
expect {$core_aspect <= 1.4 && $max_aspect <= 1.4} "aspect setting $core_aspect, limit $max_aspect"
expect {$macro_channel >= 14 && $macro_edge_clearance >= 14} \
  "channel $macro_channel um, edge clearance $macro_edge_clearance um"
expect {$top_routing_layer eq "M7" && [string match *-M7 $signal_layers] && [string match *-M7 $clock_layers]} \
  "routing layers $signal_layers, clock $clock_layers"
expect {$core_chains == 15} "$core_chains core chains"

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
expect {$aspect <= 1.4} [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
set used 0.0
set macros {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers are left out, so that the routed database reads as the placed one does
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
expect {abs($utilization - 54) <= 3} \
  [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
expect {$cells > 0 && $slvt_share <= 32} [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]

# macros
set orientations {u_bank0 MY u_bank1 MY u_bank2 R0 u_bank3 R0 u_capture0 MY u_capture1 R0}
expect {[llength $macros] == 6} "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  regexp {(u_bank[0-3]|u_capture[01])\.u_ram$} $name -> key
  expect {[info exists key] && [$inst getOrient] eq [dict get $orientations $key]} \
    "$name orientation [$inst getOrient]"
  unset -nocomplain key
  expect {[$inst isFixed]} "$name fixed"
  foreach {edge distance} [list \
    west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
    south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
    expect {$distance == 0 || $distance >= 14} [format "%s %.2f um from the %s core edge" $name $distance $edge]
  }
}
proc box_of {pattern} {
  global boxes
  dict for {name box} $boxes {
    if {[string match $pattern $name]} {
      return $box
    }
  }
  return {0 0 0 0}
}
lassign [box_of *u_bank0.u_ram] x0
set history_column [expr {$x0 - [um [$core xMin]]}]
expect {abs($history_column - $history_x) <= 5} [format "history west column at x %.2f um in the core" $history_column]
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    set gap [expr {max($gap_x, $gap_y)}]
    set abutted [expr {($gap_x == 0 && $gap_y == 0)}]
    # a stacked pair may stand apart by less than two halos, where no row lies between them
    set stacked [expr {$gap_x == 0 && $gap_y > 0 && $gap_y < 2 * $macro_halo}]
    if {$gap < 40} {
      expect {$abutted || $stacked || $gap >= 14} \
        [format "channel %.2f um between %s and %s" $gap [lindex $names $i] [lindex $names $j]]
    }
  }
}
lassign [box_of *u_capture1.u_ram] c1x0 c1y0 c1x1
lassign [box_of *u_capture0.u_ram] c0x0 c0y0
expect {$c1x1 == [um [$core xMax]] && $c1y0 == [um [$core yMin]] && $c0y0 == [um [$core yMin]]} \
  "capture memories flush with the south edge, C1 with the east edge"

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  dict for {name box} $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[um [$cell xMax]] > $bx0 - $macro_halo && [um [$cell xMin]] < $bx1 + $macro_halo
        && [um [$cell yMax]] > $by0 - $macro_halo && [um [$cell yMin]] < $by1 + $macro_halo} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside a macro halo of $macro_halo um"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
expect {$soft >= 2} "$soft soft blockages in the channels"

# pins
set sides {
  obs_* west rxi_* west rxo_* east h* south scan_* south rst_n south clk_a north clk_b north clk_sel north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set box [$bterm getBBox]
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set pin_layer [[$pin_box getTechLayer] getName]
    }
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "pin $name reaches outside the die"
  }
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {$want eq "" || $side ne $want || $pin_layer ni {M4 M5 M6 M7}} {
    miss "pin $name on the $side edge in $pin_layer, wanted $want"
  }
}
pass "pin sides checked"
foreach name {clk_a clk_b} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  expect {$offset <= 0.05} \
    [format "%s %.1f%% of the width from the middle of the north edge" $name [expr {100 * $offset}]]
}

# scan chains
set excluded {}
set channel [open [file dirname $database]/scan_exclude.txt]
foreach path [split [string trim [read $channel]] "\n"] {
  lappend excluded $path
}
close $channel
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
    if {[string match *u_select [$driver getName]]} {
      return [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# repair and hold buffers may sit on the chain and enable nets. hold repair takes BUFx2 or the delay
# cells HBnxp67, which are buffers too.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
# the ports that a net reaches directly or through the buffers that repair puts ahead of an output
proc ports_behind_buffers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[ports_behind_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set chained {}
set lengths {}
set scan_enable [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    miss "no scan port $chain"
    continue
  }
  set net [$input getNet]
  set length 0
  set roots {}
  set wrong_enable 0
  while {1} {
    set next ""
    set sinks 0
    foreach iterm [through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
        incr sinks
      }
    }
    if {$sinks > 1} {
      miss "chain $chain forks at [$net getName]"
      break
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $chained [$next getName]]} {
      miss "[$next getName] is in two chains"
      break
    }
    dict set chained [$next getName] $chain
    if {[source_net [[$next findITerm SE] getNet]] ne $scan_enable} {
      incr wrong_enable
    }
    foreach path $excluded {
      if {[string first "$path." [$next getName]] == 0} {
        miss "synchronizer or clock select flop [$next getName] in chain $chain"
      }
    }
    dict set roots [clock_root $next] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  expect {$wrong_enable == 0} "chain $chain: $wrong_enable flops with SE off scan_en"
  set gate_ok 0
  foreach iterm [through_buffers $net] {
    set gate [$iterm getInst]
    if {[string match AND2* [[$gate getMaster] getName]]} {
      set output_net [[$gate findITerm Y] getNet]
      set other_input [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
      set enable_net [source_net [[$gate findITerm $other_input] getNet]]
      if {$enable_net eq $scan_mode && "scan_out\[$chain\]" in [ports_behind_buffers $output_net]} {
        set gate_ok 1
      }
    }
  }
  expect {$gate_ok} "chain $chain ends in an AND of its tail and scan_mode at scan_out\[$chain\]"
  expect {[dict size $roots] == 1} "chain $chain, $length flops, on one tree: [dict keys $roots]"
  if {$chain < $core_chains} {
    lappend lengths $length
    expect {[string match *u_clock_mux* [lindex [dict keys $roots] 0]]} "chain $chain on the core tree"
  } else {
    expect {[string match *u_test_clock_mux* [lindex [dict keys $roots] 0]]} "chain $chain on the HCLK tree"
  }
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  expect {$longest - $shortest <= 1} "core chains of $shortest to $longest flops"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
expect {$unchained == 0} "$unchained scan flops outside the chains"

# routing layers of a routed database, read from its DEF: signal wires on M1 to the top routing layer
if {[info exists ::env(CHECK_DEF)]} {
  set allowed {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend allowed $layer
    if {$layer eq $top_routing_layer} break
  }
  set counts {}
  set in_nets 0
  set channel [open $::env(CHECK_DEF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        dict incr counts $layer
      }
    }
  }
  close $channel
  expect {[dict size $counts] > 0} "routed segments in the DEF's nets: $counts"
  dict for {layer count} $counts {
    expect {$layer in $allowed} "$count signal segments on $layer (allowed up to $top_routing_layer)"
  }
}

if {[llength $misses]} {
  puts "[llength $misses] checks missed on $database"
  exit 1
}
puts "every check passed on $database"
