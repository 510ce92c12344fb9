source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/grt.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# the router stops after 20 passes. on this block two spacing markers at the sram edges stood from the
# 8th pass to the 64th, and the later passes took a quarter of the run.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
set channel [open $build/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
utl::info FLW 70 "$violations routing violations"

write_db $build/route.odb
