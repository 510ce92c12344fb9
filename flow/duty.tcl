source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set output [expr {[info exists ::env(DUTY_OUTPUT)] ? $::env(DUTY_OUTPUT) : $build}]

# one corner, FF, where the hold margin is smallest
set ::view_corner FF
source flow/libraries.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)

# low phase of the delay line's registers
# the equalizer's delay line gate is fed through the tree stage's longest inverting tap, and its registers
# came out of routing with a low phase of 399.3 ps at SS (run 17). its driver in LVT delays the clock's
# rising edge there more than the falling one: 402.0, 401.6 and 402.3 ps at SS, TT and FF, with the
# registers 10.9 ps later at SS. the cell keeps its footprint, so nothing is routed again.
set gate [get_cells u_oeq.u_line_gate.u_cell]
set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
  set driver [get_cells -of_objects $pin]
}
if {$driver eq "" || [get_property $driver ref_name] ne "BUFx2_ASAP7_75t_SL"} {
  utl::error FLW 100 "the delay line gate's clock driver is not a BUFx2_ASAP7_75t_SL"
}
replace_cell $driver BUFx2_ASAP7_75t_L
utl::info FLW 101 "[get_full_name $driver] now BUFx2_ASAP7_75t_L"

# hold after the later clock
# each path under the margin at FF slows by its last LVT hold buffer taking the RVT twin, of the same
# footprint, in up to four rounds
set hold_margin 2.0
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set changed 0
  foreach end $ends {
    set slower ""
    foreach pin [[$end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "BUFx2_ASAP7_75t_L" && [string match hold* [get_full_name $cell]]} {
        set slower $cell
      }
    }
    if {$slower eq ""} {
      utl::warn FLW 102 "no LVT hold buffer on the path to [get_full_name [[$end path] pin]], [format %.2f [sta::time_sta_ui [$end slack]]] ps"
      continue
    }
    replace_cell $slower BUFx2_ASAP7_75t_R
    incr swapped
    incr changed
  }
  utl::info FLW 103 "round $round: [llength $ends] paths under $hold_margin ps, $changed hold buffers made RVT"
  if {$changed == 0} break
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 104 [format "hold at FF %.2f ps, %d hold buffers made RVT" $hold $swapped]

write_db $output/final.odb
write_def $output/final.def
