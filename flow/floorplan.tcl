source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
source flow/libraries.tcl

read_verilog $build/synth.v
link_design $::env(TOP)
set_dont_use $dont_use_cells
source $platform/setRC.tcl

# constraints
read_constraints $::env(SDC)
check_constraints

# scan flops
source flow/scan_swap.tcl

# outline
# cells, taps and macros over the core at the target utilization. taps take one tap width in every
# tap distance of each row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / $tap_distance}]
set planned_logic [expr {$logic_area * (1 + $placement_growth)}]
set core_area [expr {($planned_logic + $macro_area * (1 - $tap_share)) / ($core_utilization - $tap_share)}]
set row_height 0.27
set site_width 0.054
set macro_width 16.72
set macro_height 42.0
# the narrowest core that holds both history columns and the capture pair side by side
set least_width [expr {$history_x + 4 * $macro_width + 2 * $macro_channel + $macro_edge_clearance}]
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_width [expr {max(sqrt($core_area * $core_aspect), $least_width)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
if {$core_width > $max_aspect * $core_height || $core_height > $max_aspect * $core_width} {
  utl::error FLW 23 [format "core %.2f x %.2f um is beyond the aspect limit" $core_width $core_height]
}
utl::info FLW 20 [format "logic %.1f um2 after scan, macros %.1f um2, core %.2f x %.2f um" \
  $logic_area $macro_area $core_width $core_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# history banks in two stacked columns facing each other across a channel, the capture memories in the
# south-east corner facing each other across a second channel. lower edges sit on multiples of 0.048 um,
# so that the M4 pins land on tracks.
proc on_pin_grid {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

set stack_height [expr {2 * $macro_height + $macro_stack_gap}]
set stack_bottom [on_pin_grid [expr {$core_bottom + ($core_height - $stack_height) / 2}]]
if {$stack_bottom - $core_bottom < $macro_edge_clearance} {
  set stack_bottom [on_pin_grid [expr {$core_top - $stack_height}]]
}
set stack_upper [on_pin_grid [expr {$stack_bottom + $macro_height + $macro_stack_gap}]]
set west_column [expr {$core_left + $history_x}]
set east_column [expr {$west_column + $macro_width + $macro_channel}]
set capture_east [expr {$core_right - $macro_width}]
set capture_west [expr {$capture_east - $macro_channel - $macro_width}]
if {$capture_west - ($east_column + $macro_width) < $macro_edge_clearance
    && $stack_bottom < $core_bottom + $macro_height + $macro_edge_clearance} {
  utl::error FLW 21 "the core is too narrow for the history columns and the capture memories"
}

set macro_places [dict create \
  0 [list $west_column $stack_upper MY] \
  1 [list $west_column $stack_bottom MY] \
  2 [list $east_column $stack_upper R0] \
  3 [list $east_column $stack_bottom R0]]
set capture_places [dict create \
  0 [list $capture_west $core_bottom MY] \
  1 [list $capture_east $core_bottom R0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {[regexp {u_bank([0-3])\.} $name -> bank]} {
    lassign [dict get $macro_places $bank] x y orientation
  } elseif {[regexp {u_capture([01])\.} $name -> bank]} {
    lassign [dict get $capture_places $bank] x y orientation
  } else {
    utl::error FLW 22 "sram $name has no place in the floorplan"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# channels
# the global placer keeps logic out of the channels, and leaves them to the repair and hold buffers
# on the macro pins, which the legalizer may put there.
create_blockage -soft -region [list \
  [expr {$west_column + $macro_width + $macro_halo}] $stack_bottom \
  [expr {$east_column - $macro_halo}] [expr {$stack_bottom + $stack_height}]]
create_blockage -soft -region [list \
  [expr {$capture_west + $macro_width + $macro_halo}] $core_bottom \
  [expr {$capture_east - $macro_halo}] [expr {$core_bottom + $macro_height}]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock select
# the core clock select sits at the middle of the north edge, between the two clock pins, so that both
# clocks reach it over equal wires: clk_a's NAND2 on the west, the NAND3 in the middle, clk_b's NAND2 on
# the east, and the scan clock's NAND2 beyond it. a tap in the way moves the group east of it.
set select_names {}
foreach pattern {*u_clock_mux*u_select_a *u_clock_mux*u_select *u_clock_mux*u_select_b *u_clock_mux*u_select_scan} \
  cell {NAND2* NAND3* NAND2* NAND2*} {
  set found [get_cells -filter "ref_name =~ $cell" $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 24 "[llength $found] cells $cell match $pattern, one expected"
  }
  lappend select_names [get_full_name $found]
}
set select_insts [lmap name $select_names {$block findInst $name}]
set group_width 0
foreach inst $select_insts {
  incr group_width [[$inst getMaster] getWidth]
}
set top_row [expr {round(($core_top - $row_height) * $dbu)}]
set middle [expr {round(($core_left + $core_width / 2) * $dbu)}]
set site [expr {round($site_width * $dbu)}]
# the NAND3's middle on the middle of the edge, so that the two NAND2s lie at equal distances from it
set centre_offset [expr {[[[lindex $select_insts 0] getMaster] getWidth] + [[[lindex $select_insts 1] getMaster] getWidth] / 2}]
set select_x [expr {($middle - $centre_offset) / $site * $site + round($core_left * $dbu) % $site}]
foreach tap [$block getInsts] {
  if {[[$tap getMaster] getName] ne $tap_cell} continue
  set box [$tap getBBox]
  if {[$box yMin] == $top_row && [$box xMax] > $select_x && [$box xMin] < $select_x + $group_width} {
    set select_x [$box xMax]
  }
}
set row_orient ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $top_row} {
    set row_orient [$row getOrient]
  }
}
foreach inst $select_insts {
  $inst setOrient $row_orient
  $inst setLocation $select_x $top_row
  $inst setPlacementStatus FIRM
  incr select_x [[$inst getMaster] getWidth]
}

# pins
# streams on the west and east edges, the bus and scan in the middle of the south edge, clocks at the
# middle of the north edge. buses keep their bit order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend names [list $name [expr {[info exists bit] ? $bit : -1}]]
      unset -nocomplain bit
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $names]] {
    lappend sorted [lindex $entry 0]
  }
  return $sorted
}
set north [expr {$die_height}]
set centre [expr {$die_width / 2}]
place_pin -pin_name clk_a -layer M5 -location [list [expr {$centre - 1.2}] $north] -pin_size {0.024 0.084} \
  -force_to_die_boundary
place_pin -pin_name clk_b -layer M5 -location [list [expr {$centre + 1.2}] $north] -pin_size {0.024 0.084} \
  -force_to_die_boundary
place_pin -pin_name clk_sel -layer M5 -location [list [expr {$centre + 3.6}] $north] -pin_size {0.024 0.084} \
  -force_to_die_boundary

set upper [expr {$die_height / 2}]
set_io_pin_constraint -region left:$upper-[expr {$die_height - 5}] -group -order \
  -pin_names [concat [ports obs_tdata*] [ports obs_tvalid] [ports obs_tready]]
set_io_pin_constraint -region left:5-$upper -group -order \
  -pin_names [concat [ports rxi_tdata*] [ports rxi_tvalid] [ports rxi_tready]]
set_io_pin_constraint -region right:[expr {$die_height / 4}]-[expr {$die_height * 3 / 4}] -group -order \
  -pin_names [concat [ports rxo_tdata*] [ports rxo_tvalid] [ports rxo_tready]]
set bus_pins [concat [ports hclk] [ports hresetn] [ports hsel] [ports haddr*] [ports htrans*] [ports hwrite] \
  [ports hsize*] [ports hready] [ports hwdata*] [ports hrdata*] [ports hreadyout] [ports hresp] [ports rst_n]]
set south_middle [expr {$die_width * 0.3}]
set south_east [expr {$capture_west - $macro_halo}]
set south_split [expr {$south_middle + ($south_east - $south_middle) * 0.7}]
set_io_pin_constraint -region bottom:$south_middle-$south_split -group -order -pin_names $bus_pins
set_io_pin_constraint -region bottom:$south_split-$south_east -group -order \
  -pin_names [concat [ports scan_clk] [ports scan_en] [ports scan_mode] [ports scan_in*] [ports scan_out*]]
place_pins -hor_layers M4 -ver_layers M5

# checks
# scan inputs stay open until the chains are stitched after global placement, so constraints are
# checked again there.
check_macros

write_db $build/floorplan.odb
file copy -force $::env(SDC) $build/floorplan.sdc
