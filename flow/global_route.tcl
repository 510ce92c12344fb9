source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/shift_hold.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# layer adjustments
# M2 carries the pin access of the cells, so it keeps the most room for detailed routing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against the routed wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

# threshold voltage share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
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
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/grt.odb
file copy -force $::env(SDC) $build/grt.sdc
