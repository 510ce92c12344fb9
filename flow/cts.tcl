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
set select [$block findInst [get_full_name [get_cells -filter "ref_name =~ AO222*" *u_select]]]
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

# srams on the register tree
# each sram takes the leaf net, among those that hang through buffers only on the net that clocked it
# before the tree was built, whose buffer is nearest to its clock pin. the clock pin weighs as much as
# 25 flops, so no leaf takes two.
proc tree_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set leaf [$clock getNet]
  if {[dict exists $leaves [$leaf getName]]} continue
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$leaf getName] [list $leaf [$iterm getInst] [tree_source $leaf]]
    }
  }
}
set taken {}
dict for {name net} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set pin_box [$pin getBBox]
  set source [tree_source $net]
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_net driver leaf_source
    if {$leaf_source ne $source || [dict exists $taken $leaf_name]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 60 "no register tree from [$net getName] for $name"
  }
  $pin connect $best
  dict set taken [$best getName] $name
  utl::info FLW 61 "$name clocked from [$best getName], whose buffer is [expr {double($best_distance) / $dbu}] um away"
}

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
repair_timing -hold -hold_margin $hold_margin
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
