set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/hic"}]
set out_dir $build/clock_path
set corners {SS TT FF}

proc fail {text} {
  puts "clock path: $text"
  exit 1
}

# one corner
# the routed database's delays at one corner, with both sides of the select open, so that the sdf has the
# arcs of either mode. the session cuts the clock path out of the database: the clock ports, the clock
# mux with the logic ahead of its enables, the select's four gates, the tree with its clock gates, and the
# sink pins.
if {[info exists ::env(CLOCK_PATH_CORNER)]} {
  source flow/settings.tcl
  source flow/checks.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
  set corner $::env(CLOCK_PATH_CORNER)
  set ::view_corner $corner
  source flow/libraries.tcl
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_constraints constraints/hic_func_A.sdc

  # the select: a NAND2 for each source, and the NAND3 that joins them
  foreach {part pattern cell} {
    select *u_clock_mux*u_select NAND3*
    select_a *u_clock_mux*u_select_a NAND2*
    select_b *u_clock_mux*u_select_b NAND2*
    select_scan *u_clock_mux*u_select_scan NAND2*
  } {
    set found [get_cells -filter "ref_name =~ $cell" $pattern]
    if {[llength $found] != 1} {
      fail "[llength $found] cells $cell match $pattern, one expected"
    }
    set ${part}_name [get_full_name $found]
  }
  set select_gates [list $select_name $select_a_name $select_b_name $select_scan_name]
  set root [get_cells clock_root_buffer*]
  if {[llength $root] != 1} {
    fail "[llength $root] root buffers found, one expected"
  }
  set root_name [get_full_name $root]
  unset_case_analysis [get_pins $select_a_name/B]
  unset_case_analysis [get_pins $select_b_name/B]
  file mkdir $out_dir
  set full_sdf $out_dir/hic_$corner.sdf
  write_sdf -no_timestamp -digits 4 $full_sdf

  set block [ord::get_db_block]
  set inputs {clk_a clk_b clk_sel rst_n scan_mode scan_clk}
  set cells {}
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # the logic ahead of the select's enables and test inputs, back to the ports
  proc add_fanin {iterm} {
    global cells inputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set source [driver $net]
    if {$source eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $inputs} {
          return
        }
      }
      fail "[$net getName] is driven neither by a cell nor by a clock or mux port"
    }
    set inst [$source getInst]
    if {[dict exists $cells [$inst getName]]} return
    dict set cells [$inst getName] $inst
    if {[dict size $cells] > 400} {
      fail "the fanin of the select reaches more than 400 cells"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        add_fanin $input
      }
    }
  }
  foreach name $select_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name in the database"
    }
    dict set cells $name $inst
  }
  foreach pin [list $select_a_name/B $select_b_name/B $select_scan_name/A $select_scan_name/B] {
    add_fanin [$block findITerm $pin]
  }

  # the trees of clk_a and clk_b, forward through their select gates to the sink pins
  set sinks {}
  set queue {}
  foreach port {clk_a clk_b} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$name in [list $select_a_name $select_b_name $select_name] || [regexp {^(BUF|HB|INV|CKINV)} $master]
          || ([string match ICG* $master] && $pin eq "CLK")} {
        dict set cells $name $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![dict exists $cells $name]} {
        lappend sinks $iterm
      }
    }
  }

  # netlist
  # nets and cells get short names, each load pin on the path gets a wire cell that carries its
  # interconnect delay, each sink pin a probe of the bench, and the clock gates are held open
  set net_names {}
  proc net_name {net} {
    global net_names
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    if {![dict exists $net_names [$net getName]]} {
      dict set net_names [$net getName] n[dict size $net_names]
    }
    return [dict get $net_names [$net getName]]
  }
  # the database escapes brackets in names, the sdf escapes every special character
  proc plain {name} {
    return [string map {\\ {}} $name]
  }
  proc driver_pin {net} {
    set source [driver $net]
    if {$source eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    return [plain "[[$source getInst] getName]/[[$source getMTerm] getName]"]
  }
  set instances {}
  set masters {}
  set pin_wires {}
  set wires {}
  set body {}
  set index 0
  foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    set short c$index
    incr index
    set master [[$inst getMaster] getName]
    dict set instances [plain $name] $short
    dict set masters [plain $name] $master
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match ICG* $master] && $pin in {ENA SE}} {
        lappend connections ".$pin\([expr {$pin eq "ENA" ? "1'b1" : "1'b0"}])"
      } elseif {$net eq "NULL"} {
        continue
      } elseif {[$iterm isInputSignal]} {
        set wire w[llength $wires]
        lappend wires [list $wire [driver_pin $net] [plain "$name/$pin"]]
        dict set pin_wires [plain "$name/$pin"] ${wire}_y
        lappend body "  clock_wire $wire (.A([net_name $net]), .Y(${wire}_y));"
        lappend connections ".$pin\(${wire}_y)"
      } else {
        lappend connections ".$pin\([net_name $net])"
      }
    }
    lappend body "  $master $short ([join $connections {, }]);"
  }
  set sink_names {}
  set sink_index 0
  foreach iterm $sinks {
    set net [$iterm getNet]
    set pin [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set wire w[llength $wires]
    lappend wires [list $wire [driver_pin $net] $pin]
    lappend body "  clock_wire $wire (.A([net_name $net]), .Y(${wire}_y));"
    lappend body "  phase_probe #($sink_index) p$sink_index (.clock(${wire}_y));"
    lappend sink_names "$sink_index $pin"
    incr sink_index
  }
  set points {}
  foreach {point pin} [list select_y $select_name/Y root_y $root_name/Y] {
    lappend points "  assign $point = [net_name [[$block findITerm $pin] getNet]];"
  }
  foreach {point pin} [list en_a $select_a_name/B clock_a $select_a_name/A en_b $select_b_name/B clock_b $select_b_name/A] {
    lappend points "  assign $point = [dict get $pin_wires [plain $pin]];"
  }

  set channel [open $out_dir/clock_path.v w]
  puts $channel "`timescale 1ns/10fs"
  puts $channel "module clock_path (clk_a, clk_b, clk_sel, rst_n, scan_mode, scan_clk, select_y, root_y, en_a, en_b,"
  puts $channel "  clock_a, clock_b);"
  puts $channel "  input clk_a, clk_b, clk_sel, rst_n, scan_mode, scan_clk;"
  puts $channel "  output select_y, root_y, en_a, en_b, clock_a, clock_b;"
  foreach name [lsort -dictionary [dict values $net_names]] {
    puts $channel "  wire $name;"
  }
  foreach wire $wires {
    puts $channel "  wire [lindex $wire 0]_y;"
  }
  puts $channel [join $body "\n"]
  puts $channel [join $points "\n"]
  puts $channel "endmodule"
  close $channel
  set channel [open $out_dir/sinks.txt w]
  puts $channel [join $sink_names "\n"]
  close $channel
  set channel [open $out_dir/cells.txt w]
  dict for {name short} $instances {
    puts $channel "$short $name [dict get $masters $name]"
  }
  close $channel

  # delays of the path
  # the late delay of each arc, in ns, from its unconditional entry, which OpenSTA writes as the worst of
  # its conditions. the select's gates have no conditional arcs.
  proc late {triple} {
    if {$triple eq "()"} {
      return ""
    }
    if {![regexp {^\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)$} $triple -> low high]} {
      fail "unread delay $triple"
    }
    if {$high eq ""} {
      return ""
    }
    return [expr {$high / 1000.0}]
  }

  set delays {}
  set conditional {}
  set interconnects {}
  set channel [open $full_sdf]
  set instance ""
  set condition ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> instance]} {
      set instance [plain $instance]
      continue
    }
    # OpenSTA writes one triple for an arc whose rise and fall delays are equal
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)} $line -> from to rise fall]} {
      set fall [expr {$fall eq "" ? $rise : $fall}]
      dict set interconnects "[plain $from] [plain $to]" [list [late $rise] [late $fall]]
      continue
    }
    if {[regexp {^\s*\(INTERCONNECT} $line]} {
      fail "unread line $line"
    }
    if {![dict exists $instances $instance]} continue
    if {[regexp {^\s*\(COND (.*)$} $line -> condition]} continue
    if {[regexp {^\s*\(IOPATH (?:\((?:posedge|negedge) (\S+)\)|(\S+)) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)} $line -> edge_pin plain_pin to rise fall]} {
      set from [expr {$edge_pin ne "" ? $edge_pin : $plain_pin}]
      set key [list $instance $from $to]
      set fall [expr {$fall eq "" ? $rise : $fall}]
      set rise [late $rise]
      set fall [late $fall]
      if {$condition eq "" && ![dict exists $delays $key]} {
        dict set delays $key [list $rise $fall]
      } elseif {$condition ne ""} {
        # a cell with conditional arcs alone (the clock mux's XNOR2) takes the latest of its conditions
        if {[dict exists $conditional $key]} {
          lassign [dict get $conditional $key] old_rise old_fall
          set rise [expr {$old_rise eq "" ? $rise : ($rise eq "" ? $old_rise : max($rise, $old_rise))}]
          set fall [expr {$old_fall eq "" ? $fall : ($fall eq "" ? $old_fall : max($fall, $old_fall))}]
        }
        dict set conditional $key [list $rise $fall]
      }
      set condition ""
    } elseif {[regexp {^\s*\(IOPATH} $line]} {
      fail "unread line $line"
    }
  }
  close $channel
  dict for {key value} $conditional {
    if {![dict exists $delays $key]} {
      dict set delays $key $value
    }
  }

  set channel [open $out_dir/clock_path_$corner.sdf w]
  puts $channel "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"clock_path\")\n (DIVIDER .)\n (TIMESCALE 1ns)"
  proc cell {channel type instance arcs} {
    puts $channel " (CELL\n  (CELLTYPE \"$type\")\n  (INSTANCE $instance)\n  (DELAY\n   (ABSOLUTE"
    foreach arc $arcs {
      lassign $arc from to rise fall
      puts $channel [format "    (IOPATH %s %s (%.5f:%.5f:%.5f) (%.5f:%.5f:%.5f))" $from $to $rise $rise $rise $fall $fall $fall]
    }
    puts $channel "   )\n  )\n )"
  }
  set annotated 0
  dict for {name short} $instances {
    set arcs {}
    dict for {key value} $delays {
      lassign $key instance from to
      if {$instance ne $name} continue
      lassign $value rise fall
      if {$rise eq "" || $fall eq ""} {
        # an arc with one output edge alone (a clock gate's release, a flop's output) keeps both
        set rise [expr {$rise eq "" ? $fall : $rise}]
        set fall [expr {$fall eq "" ? $rise : $fall}]
      }
      lappend arcs [list $from $to $rise $fall]
    }
    if {![llength $arcs]} {
      fail "no delay for $name in $full_sdf"
    }
    cell $channel [dict get $masters $name] $short $arcs
    incr annotated
  }
  foreach wire $wires {
    lassign $wire short from to
    if {![dict exists $interconnects "$from $to"]} {
      fail "no interconnect from $from to $to in $full_sdf"
    }
    lassign [dict get $interconnects "$from $to"] rise fall
    cell $channel clock_wire $short [list [list A Y $rise $fall]]
  }
  puts $channel ")"
  close $channel
  file delete $full_sdf
  utl::info FLW 92 "$corner: $annotated cells, [llength $wires] wires and [llength $sinks] sink pins in $out_dir/clock_path_$corner.sdf"
  exit 0
}

# sessions
foreach corner $corners {
  set ::env(CLOCK_PATH_CORNER) $corner
  if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
    fail "$corner failed: $message"
  }
  unset ::env(CLOCK_PATH_CORNER)
}
