# hand-off views of the routed block
# VIEW selects what this session writes: "abstract" (LEF, netlists, SDC per mode) or "MODE CORNER" (one
# Liberty timing view, with that corner's libraries alone loaded).
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set view $::env(VIEW)

if {$view eq "abstract"} {
  source flow/libraries.tcl
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/hic.lef
  write_verilog $views/hic.v
  write_verilog -include_pwr_gnd $views/hic_pg.v
  foreach mode {func_A func_B scan_shift} {
    file copy -force constraints/hic_$mode.sdc $views/hic_$mode.sdc
  }
  file copy -force $build/final.spef $views/hic.spef
  utl::info FLW 80 "abstract, netlists, constraints and parasitics in $views"
  exit
}

lassign $view mode corner
set ::view_corner $corner
source flow/libraries.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_constraints constraints/hic_$mode.sdc
if {$mode eq "scan_shift"} {
  # as in the flow's reports: the shift enable is held at the flops' SE pins, so that OpenSTA passes the
  # clock through the clock gates
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}
check_constraints
write_timing_model -library_name hic_${mode}_$corner -cell_name hic $views/hic_${mode}_$corner.lib
utl::info FLW 81 "timing view $views/hic_${mode}_$corner.lib"
