source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/eco.odb
source $platform/setRC.tcl

# fill
# the placer keeps implants apart, so each threshold voltage has its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies

# antennas
check_antennas

write_db $build/final.odb
write_def $build/final.def
file copy -force $::env(SDC) $build/final.sdc

# parasitics
# extracted after the database is written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
