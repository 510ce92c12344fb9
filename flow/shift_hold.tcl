source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/cts.odb
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/hic_scan_shift.sdc

# shift enable at the flops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every register behind
# a clock gate untimed. the shift enable is held at the flops' SE pins instead.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
check_constraints
estimate_parasitics -placement
report_worst_slack -min

# hold in shift
# the flow constraints hold only the scan ports to the tester's strobe, and leave the functional ports and the
# reset to this mode. their hold is repaired here, where setup has the scan clock's 10 ns.
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/shift_hold.odb
