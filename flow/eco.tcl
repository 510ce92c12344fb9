source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# timing eco on the routed database
# the routed wires are extracted, and setup and hold are repaired against them at SS and FF. only new and
# resized cells move: every other cell is locked through the legalization. the database is then routed
# again (see the routing section below).
source flow/libraries.tcl
read_db $build/eco_shift.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
# margins in ps against the extracted wires: setup half of the earlier stages' margin, hold as before
set eco_setup_margin 10
set eco_hold_margin 5
set eco_clock_port_buffer BUFx8_ASAP7_75t_SL

# extracted parasitics, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner SS $build/eco_before.spef
read_spef -corner FF $build/eco_before.spef
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -corner SS -max]
set hold_before [sta::worst_slack -corner FF -min]

# clock gates
# run 10 read 358.7 ps of insertion at the registers behind the clock gates, over the 350 ps limit: the
# gates are the RVT cells that the RTL names, 46 ps each. they take their SLVT twin, whose footprint and
# pins are the same, so their wires stay.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\S+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::info FLW 92 "eco: $swapped clock gates in SLVT"

# cells and their pins before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# clock port buffers
# each drives the select and the clock mux's falling-edge flops, 30 ps in run 10; a stronger SLVT buffer
# takes its place, and the legalization below finds it room.
foreach name $clock_ports {
  set loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 93 "clock port $name has [llength $loads] loads, not its one buffer"
  }
  [[lindex $loads 0] getInst] swapMaster [$db findMaster $eco_clock_port_buffer]
}

# slew and capacitance against the extracted wires first: run 10 had two pins at sign-off a few ps over
# the 320 ps slew limit
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin


# changed cells: new ones, and those whose master changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 90 [format "eco: %d new or resized cells; before: setup %.1f ps, hold %.1f ps" \
  [llength $changed] $setup_before $hold_before]

if {[llength $changed]} {
  # legalize the changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_connect
  check_supplies
}

# routing
# on this database a repair inside an incremental global route stopped with RSZ-0074, and the detailed
# router, given the old wires with new guides, reported over a million violations in its first pass
# (run 10). the repaired database is therefore routed again from scratch, with the settings of the
# routing stages: every signal wire is removed first.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 96 "eco: wires of $removed nets removed"
global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt -verbose
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
set channel [open $build/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
utl::info FLW 95 "eco: $violations routing violations"

write_db $build/eco.odb
