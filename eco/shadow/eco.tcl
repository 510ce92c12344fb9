source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set release $::env(RELEASE_DIR)
set start [clock seconds]

source flow/libraries.tcl
read_db $release/final.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the released netlist
# each net's pins and each cell's master and place, so that the nets to route again are found by
# comparison at the end
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set released_pins [$net getName] [net_pins $net]
}
set released_cells {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_cell {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 121 "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 122 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net expected} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $expected [[$inst getMaster] getName]]} {
        utl::error FLW 123 "[$net getName] is driven by [[$inst getMaster] getName], not $expected"
      }
      return $inst
    }
  }
  utl::error FLW 124 "[$net getName] has no driver"
}

# new cells start at the mean place of the cells that they connect, and the legalization moves them
# into free sites
set new_cells {}
proc new_cell {name master connections} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 125 "cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

set new_nets {}
proc new_net {name} {
  global block new_nets
  lappend new_nets $name
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 126 "cannot create net $name"
  }
  return $net
}

remove_fillers
global_route -start_incremental

# shadow register
# CTRL bits 1 and 2 share the write enable and the reset, so the new bit copies the structure that
# synthesis gave CAL_TERM, with write data bit 2. every flop holds its value true and drives QN.
set cal_term [find_cell {^u_regs\.cal_term\$}]
set adapt [find_cell {^u_regs\.adapt\$}]
set write_bit [find_cell {^u_bridge\.core_write_data\\\[2\\\]\$}]
set cal_term_write [driver_of [pin_net $cal_term D] AOI21x*]
set cal_term_hold [driver_of [pin_net $cal_term_write B] AO21x*]
set write_enable [pin_net $cal_term_write A2]
set keep_enable [pin_net $cal_term_hold A2]
set register_reset [pin_net $cal_term_hold B]
if {[pin_net $adapt SI] ne [pin_net $cal_term QN]} {
  utl::error FLW 127 "the scan chain does not run from CAL_TERM to ADAPT"
}

set shadow_next [new_net u_regs.shadow_next]
set shadow_keep [new_net u_regs.shadow_keep]
set shadow_n [new_net u_regs.shadow_n]
set shadow [new_cell {u_regs.shadow$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L [list \
  CLK [pin_net $cal_term CLK] D $shadow_next SE [pin_net $cal_term SE] SI [pin_net $cal_term QN] QN $shadow_n]]
new_cell u_regs.shadow_write AOI21x1_ASAP7_75t_L [list \
  A1 [pin_net $write_bit QN] A2 $write_enable B $shadow_keep Y $shadow_next]
new_cell u_regs.shadow_hold AO21x1_ASAP7_75t_L [list \
  A1 $shadow_n A2 $keep_enable B $register_reset Y $shadow_keep]

# scan chain: CAL_TERM, SHADOW, ADAPT
[$adapt findITerm SI] disconnect
[$adapt findITerm SI] connect $shadow_n
set chains_in [open $release/scan_chains.txt]
set chains_out [open $build/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  # names hold backslashes, so the line is split on spaces rather than read as a list
  set words [split $line " "]
  set cells [lrange $words 3 end]
  set position [lsearch -exact $cells [$cal_term getName]]
  if {$position >= 0} {
    if {[lindex $cells [expr {$position + 1}]] ne [$adapt getName]} {
      utl::error FLW 138 "the chain file does not list ADAPT after CAL_TERM"
    }
    set cells [linsert $cells [expr {$position + 1}] [$shadow getName]]
    incr inserted
  }
  puts $chains_out [join [concat [lrange $words 0 1] [llength $cells] $cells] " "]
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  utl::error FLW 139 "CAL_TERM is in $inserted chains of the chain file"
}

# read back
# CTRL is address 1 of the register space: register_data[2] takes shadow & (address[3:0] == 1) on top
# of its released word bit, which is 0 at that address
set read_bit [find_cell {^u_regs\.register_data\\\[2\\\]\$}]
set address {}
foreach bit {0 1 2 3} {
  lappend address [pin_net [find_cell "^u_bridge\\.core_address\\\\\\\[$bit\\\\\\\]\\\$"] QN]
}
set released_word [pin_net $read_bit D]
set upper_zero [new_net u_regs.shadow_address_upper]
set shadow_read [new_net u_regs.shadow_read_hit]
set read_word [new_net u_regs.register_word_shadow]
new_cell u_regs.shadow_read_upper NAND3x1_ASAP7_75t_L [list \
  A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] Y $upper_zero]
new_cell u_regs.shadow_read NOR3x1_ASAP7_75t_L [list \
  A [lindex $address 0] B $upper_zero C $shadow_n Y $shadow_read]
new_cell u_regs.shadow_read_word OR2x2_ASAP7_75t_L [list \
  A $released_word B $shadow_read Y $read_word]
[$read_bit findITerm D] disconnect
[$read_bit findITerm D] connect $read_word

# output select
# the output buffer's head and spare registers read each residual bit from QN of the residual register,
# so each select drives the inverted sample: the rx port register's QN while SHADOW is 1. the scan input
# of the next flop in the chain stays on the residual register.
set select [new_net shadow_output_select]
new_cell shadow_select INVx1_ASAP7_75t_L [list A $shadow_n Y $select]
set moved_loads 0
for {set bit 0} {$bit < 32} {incr bit} {
  set residual [find_cell "^u_canceller\\.residual\\\\\\\[$bit\\\\\\\]\\\$"]
  set rx [find_cell "^u_rx_port\\.sample\\\\\\\[$bit\\\\\\\]\\\$"]
  set residual_n [pin_net $residual QN]
  set loads {}
  foreach iterm [$residual_n getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set load [$iterm getInst]
    # every functional load feeds the output buffer's registers directly
    set reaches_port 0
    foreach out [$load getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach next [[$out getNet] getITerms] {
        if {[regexp {^u_out_port\.} [[$next getInst] getName]]} {
          set reaches_port 1
        }
        if {[$next isInputSignal] && ![regexp {^u_out_port\.} [[$next getInst] getName]]} {
          set next_inst [$next getInst]
          foreach out2 [$next_inst getITerms] {
            if {![$out2 isOutputSignal] || [$out2 getNet] eq "NULL"} continue
            foreach next2 [[$out2 getNet] getITerms] {
              if {[regexp {^u_out_port\.} [[$next2 getInst] getName]]} {
                set reaches_port 1
              }
            }
          }
        }
      }
    }
    if {!$reaches_port} {
      utl::error FLW 128 "[$load getName] reads [$residual_n getName] and feeds no output buffer register"
    }
    lappend loads $iterm
  }
  if {![llength $loads]} {
    utl::error FLW 129 "residual bit $bit has no output buffer load"
  }
  set sample_n [new_net shadow_sample_n_$bit]
  new_cell shadow_output_$bit AO22x1_ASAP7_75t_L [list \
    A1 [pin_net $rx QN] A2 $select B1 $residual_n B2 $shadow_n Y $sample_n]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $sample_n
    incr moved_loads
  }
}
# a net never takes a cell's name, since a spef reader takes NET:NODE for a pin of cell NET
foreach name $new_nets {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 143 "net $name has the name of a cell"
  }
}
utl::info FLW 130 "shadow eco: [llength $new_cells] cells added, $moved_loads output buffer pins moved to the select"

# first places
# a new cell starts at the mean place of the released cells on its nets of up to 16 pins, or else of
# the new cells placed before it, or else of every cell on its nets
proc neighbor_places {inst placed fanout} {
  global new_cells
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set is_new [expr {[lsearch -exact $new_cells $other_inst] >= 0}]
      if {$is_new && [lsearch -exact $placed $other_inst] < 0} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}
set placed {}
foreach pass {1 2 3} {
  foreach inst $new_cells {
    if {[lsearch -exact $placed $inst] >= 0} continue
    lassign [neighbor_places $inst [expr {$pass == 1 ? {} : $placed}] [expr {$pass == 3 ? 1000 : 16}]] xs ys
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
}
foreach inst $new_cells {
  if {[lsearch -exact $placed $inst] < 0} {
    utl::error FLW 131 "[$inst getName] has no placed neighbor"
  }
}

# legalize the new cells alone
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $new_cells
global_connect

# nets to route again: those whose pins changed, or that reach a new cell
proc changed_nets {} {
  global released_pins released_cells
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $released_cells [$inst getName]]
          || [dict get $released_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
proc remove_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
remove_wires [changed_nets]

# parasitics
# extracted wires for the unchanged nets, placement estimates for the changed ones, which have no wires.
# the extraction rewrites every wire and drops the router's patches, so each wire is copied aside first
# and put back afterwards.
estimate_parasitics -placement
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}
read_spef -corner SS $build/eco_before.spef
read_spef -corner FF $build/eco_before.spef
set setup_before [sta::worst_slack -corner SS -max]
set hold_before [sta::worst_slack -corner FF -min]
utl::info FLW 120 [format "shadow eco: before repair, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
report_checks -path_delay max -through [get_pins shadow_output_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins shadow_output_*/Y] -digits 1

# repair
# setup to the flow's own margin: a trial with 5 ps left the select's load on the rx port register
# outputs, which also start the lms product paths, at 10.4 ps (28.6 ps before the eco). hold to 3 ps, so
# that no released path (3.8 ps at sign-off) takes a buffer.
set eco_setup_margin $setup_margin
set eco_hold_margin 3
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
# a resized cell keeps its footprint, so that no released cell needs a new place
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
utl::info FLW 132 "shadow eco: repair changed [llength $repaired] cells"
if {[llength $repaired]} {
  legalize $repaired
  global_connect
}
check_supplies

set added_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_cells $name]} {
    incr added_cells
    continue
  }
  lassign [dict get $released_cells $name] master location
  if {$location ne [$inst getLocation]} {
    utl::error FLW 133 "released cell $name moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    if {[[$db findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 140 "released cell $name took $master's place with a wider cell"
    }
    incr resized_cells
    utl::info FLW 141 "released cell $name: $master to [[$inst getMaster] getName]"
  }
}
set reroute [changed_nets]
remove_wires $reroute
set setup_after [sta::worst_slack -corner SS -max]
set hold_after [sta::worst_slack -corner FF -min]
utl::info FLW 137 [format "shadow eco: after repair, setup %.1f ps at SS, hold %.1f ps at FF" $setup_after $hold_after]
report_checks -path_delay max -corner SS -digits 1
report_checks -path_delay min -corner FF -digits 1

# the incremental global route gives guides to the changed nets
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt -verbose

set routed 0
foreach net $reroute {
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    incr routed
  }
}
set channel [open $build/eco_nets.txt w]
foreach net $reroute {
  puts $channel [$net getName]
}
close $channel
utl::info FLW 134 "shadow eco: $added_cells cells added, $resized_cells released cells resized in place, $routed nets to route"
write_db $build/eco_placed.odb

# detailed route of the changed nets alone
# the router holds the kept wires of the clock nets with a non-default rule to that rule's double
# spacing, though they were routed to it only away from their pins, and the first trial stopped with 310
# markers (metal spacing on M1 and M2) on those nets alone. the rule is taken off each of them whose
# wires stay for the route and put back after it.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [lsearch -exact $reroute $net] < 0} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 142 "shadow eco: non-default rule off [expr {[llength $held_rules] / 2}] kept clock nets for the route"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
set channel [open $build/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
close $channel
utl::info FLW 135 [format "shadow eco: %d cells added, %d nets routed, %d routing violations, %d s, peak %.1f GB" \
  $added_cells $routed $violations [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
write_db $build/eco.odb
if {$violations} {
  utl::error FLW 136 "shadow eco: $violations routing violations, see $build/eco_drc.rpt"
}
