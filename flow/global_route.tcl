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

# scan enable tree
# the shift enable reaches the SE pin of every scan flop, and every mode that sign-off times holds it
# constant, so only the slew, capacitance and fanout limits bind its tree. the placement stage built
# run 17's from 535 buffers, 482 of them BUFx16f: 170 um2, 0.55% of the core. here the buffers
# of the earlier stages leave the net, the SE pins are grouped by squares of the core, at most
# scan_enable_group pins to a group, and each group gets a buffer at the middle of its pins; the
# repair below then buffers the net of the group buffers' inputs. it is done after the tree stage, whose
# balancing of the clock gates reads the placement and would start from another one.
set block [ord::get_db_block]
set scan_enable_square 8.0
set scan_enable_group 40
set dbu [$block getDbUnitsPerMicron]
set scan_enable_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_port_buffer findITerm Y] getNet]
set nets [list $scan_enable_net]
set placement_buffers {}
set loads {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend placement_buffers [$iterm getInst]
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm connect $scan_enable_net
}
foreach buffer $placement_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set squares {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [[$iterm getInst] getLocation] x y
  set square [list [expr {int($x / ($scan_enable_square * $dbu))}] [expr {int($y / ($scan_enable_square * $dbu))}]]
  dict lappend squares $square [list $x $y $iterm]
}
set scan_enable_master [[ord::get_db] findMaster $port_buffer]
set scan_enable_index 0
dict for {square pins} $squares {
  set pins [lsort -integer -index 0 $pins]
  set groups [expr {int(ceil(double([llength $pins]) / $scan_enable_group))}]
  set size [expr {int(ceil(double([llength $pins]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set buffer [odb::dbInst_create $block $scan_enable_master "scan_enable_buffer_$scan_enable_index"]
    set net [odb::dbNet_create $block "scan_enable_group_$scan_enable_index"]
    [$buffer findITerm A] connect $scan_enable_net
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [lindex $member 2] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr scan_enable_index
  }
}
utl::info FLW 98 "scan enable: [llength $placement_buffers] earlier buffers removed, SE pins in\
  [dict size $squares] squares, $scan_enable_index group buffers"

detailed_placement
check_placement -verbose
global_connect
check_supplies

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
repair_hold $hold_margin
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
