source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# hold in shift on the routed database
# the eco's own session reads the flow's constraints, which time the scan ports apart from the shift
# mode's; run 10 had one scan_in path 3 ps short of hold in shift at sign-off. this session repairs
# hold in shift against the extracted wires, places the new cells among locked ones and leaves the
# changed nets with new guides and without wires, for the detailed route of the eco session after it.
source flow/libraries.tcl
read_db $build/route.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/hic_scan_shift.sdc
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set block [ord::get_db_block]

# parasitics
# nets that the repair creates or changes take placement estimates: inside the incremental global
# route the resizer would otherwise build them from the global routes, which stopped it on this
# database (RSZ-0074, run 10). the extraction rewrites every wire and drops the router's patches, so
# each wire is copied aside first and put back afterwards.
estimate_parasitics -placement
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_shift.spef
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}
read_spef -corner SS $build/eco_shift.spef
read_spef -corner FF $build/eco_shift.spef
report_worst_slack -min

# repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_hold 5
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 94 "eco in shift: [llength $changed] new or resized cells"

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
}

# the incremental global route removes the wires of the nets whose pins changed or moved and routes them.
# it sees only those nets and the blockages, and left one edge over capacity on M2 in the first run of this
# stage (GRT-0116), which the detailed router can resolve in place.
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_shift_congestion.rpt -verbose
write_db $build/eco_shift.odb
