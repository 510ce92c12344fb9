source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set start [clock seconds]

# timing eco on the routed database
# the routed wires are extracted, and setup and hold are repaired against them at SS and FF. only new and
# resized cells move: every other cell is locked through the legalization. the incremental global route
# gives guides to the nets whose pins changed or moved, here or in the shift session before, and the
# detailed route then follows every net's guides.
source flow/libraries.tcl
read_db $build/eco_shift.odb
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
# margins in ps against the extracted wires: setup half of the earlier stages' margin, hold as before
set eco_setup_margin 10
set eco_hold_margin 5
set eco_clock_port_buffer BUFx8_ASAP7_75t_SL

# parasitics
# as in the shift session: placement estimates for the nets that the repair changes, the extracted wires
# for the rest, and each wire copied aside while the extraction drops the router's patches. the nets
# that the shift session changed have no wires yet and keep their placement estimates.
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
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -corner SS -max]
set hold_before [sta::worst_slack -corner FF -min]

# clock gates
# run 10 read 358.7 ps of insertion at the registers behind the clock gates, over the 350 ps limit: the
# gates are the RVT cells that the RTL names, 46 ps each. they take their SLVT twin, whose footprint and
# pins are the same, so their wires stay. the swap comes before the incremental global route, which
# would otherwise remove the wires of every net on a swapped cell.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\S+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::info FLW 92 "eco: $swapped clock gates in SLVT"

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# clock port buffers
# each drives the select and the clock mux's falling-edge flops, 30 ps in run 10; a stronger SLVT buffer
# takes its place, and the legalization below finds it room.
foreach name $clock_ports {
  set loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 93 "clock port $name has [llength $loads] loads, not its one buffer"
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ne $eco_clock_port_buffer} {
    $inst swapMaster [$db findMaster $eco_clock_port_buffer]
  }
}

# slew and capacitance against the extracted wires first: run 10 had two pins at sign-off a few ps over
# the 320 ps slew limit. the setup repair removes no buffer: a removal merges two nets, and the
# incremental global route, which has no routes of the unchanged nets, stops on it (GRT-0703).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_hold $eco_hold_margin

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

# legalize the changed cells alone
if {[llength $changed]} {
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

# the incremental global route removes the wires of the nets whose pins changed or moved and routes them
# as in the shift session, an edge over capacity is left to the detailed router
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt -verbose

# detailed route
# every signal net loses its wire and is routed again along its guides: the kept nets along those of the
# routing stage, the changed ones along the incremental route's. routing only the changed nets did not
# converge on this block. run 11, with the scan-enable nets routed again too, stood at 362 markers
# (metal spacing on M1 and M2) from the 9th pass to the 17th, and a second trial, with the 3,464 routed
# nets beside the 481 changed cells routed again as well, kept 118 spacing markers on M1 after two
# passes and stopped twice on pins of untouched nets without access points (DRT-1231), the second time
# half an hour in. the guides hold each net's global route, so the repaired paths keep their layers
# and corridors.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    if {![llength [$net getGuides]]} {
      utl::error FLW 97 "net [$net getName] has no guides"
    }
    incr rerouted
  }
}
utl::info FLW 96 "eco: $rerouted nets to route"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
set channel [open $build/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel

# figures
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
close $channel
utl::info FLW 95 [format "eco: %d cells changed, %d nets routed, %d routing violations, %d s, peak %.1f GB" \
  [llength $changed] $rerouted $violations [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]

write_db $build/eco.odb
