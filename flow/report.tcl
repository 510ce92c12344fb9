source flow/settings.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)

source flow/libraries.tcl
read_db $build/$stage.odb
source $platform/setRC.tcl
# every stage from the tree on is timed with propagated clocks
if {$stage ne "place"} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
read_constraints constraints/hic_$mode.sdc
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every register behind
# a clock gate untimed in shift. the shift enable is held at the flops' SE pins instead.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}
check_constraints
if {$stage eq "final"} {
  read_spef -corner SS $build/final.spef
  read_spef -corner FF $build/final.spef
} else {
  estimate_parasitics -placement
}

# slack
set setup_wns [sta::worst_slack -corner SS -max]
set setup_tns [sta::total_negative_slack -corner SS -max]
set hold_wns [sta::worst_slack -corner FF -min]
set hold_tns [sta::total_negative_slack -corner FF -min]
set summary [format "%s %s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ff %.1f hold_tns_ff %.1f" \
  $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]

# insertion delay and skew of the core clock
# late latency at SS of every rising-edge register and sram clock pin on the core clock, from the clock port.
proc late_latency {pin clock} {
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ SS \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latency eq "" || $arrival > $latency} {
        set latency $arrival
      }
    }
  }
  $paths finish
  return $latency
}
if {$stage eq "cts"} {
  set core_clock [dict get {func_A CLK_A func_B CLK_B scan_shift SCAN_CLK} $mode]
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFFL* $cell] || [string match ICG* $cell]} continue
    set latency [late_latency $pin $core_clock]
    if {$latency ne ""} {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  set values [dict values $latencies]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  append summary [format " sinks %d insertion_max %.1f insertion_min %.1f skew %.1f" \
    [llength $values] $longest $shortest [expr {$longest - $shortest}]]

  # registers on the stream ports
  set port_registers {}
  set inputs [get_ports {obs_t* rxi_t* rxo_tready}]
  set outputs [get_ports {obs_tready rxi_tready rxo_tdata* rxo_tvalid}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    foreach cell_pin [get_pins -of_objects $cell] {
      set name [get_full_name $cell_pin]
      if {[dict exists $latencies $name]} {
        dict set port_registers $name [dict get $latencies $name]
      }
    }
  }
  set spread 0.0
  dict for {name latency} $port_registers {
    set spread [expr {max($spread, abs($latency - $mean))}]
  }
  append summary [format " port_registers %d port_spread_from_mean %.1f" [dict size $port_registers] $spread]

  set channel [open $build/${stage}_${mode}_latency.txt w]
  dict for {name latency} $latencies {
    puts $channel "$name $latency [dict exists $port_registers $name]"
  }
  close $channel

  # mode difference at the port registers
  if {$mode eq "func_B"} {
    set channel [open $build/${stage}_func_A_latency.txt]
    set difference 0.0
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line name latency port
      if {$port && [dict exists $port_registers $name]} {
        set difference [expr {max($difference, abs($latency - [dict get $port_registers $name]))}]
      }
    }
    close $channel
    append summary [format " port_mode_difference %.1f" $difference]
  }
}

utl::info FLW 50 $summary
set channel [open $build/${stage}_${mode}.rpt w]
puts $channel $summary
close $channel
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $build/${stage}_${mode}.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $build/${stage}_${mode}.rpt
report_checks -path_delay max -scenes SS -fields {slew capacitance fanout} >> $build/${stage}_${mode}.rpt
