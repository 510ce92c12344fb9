# rising-edge flops become SDFHx1 in place, keeping their names and nets. scan_replace fails on ASAP7.
# synchronizers and the clock select's enable flops stay out of the chains.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en net"
}

# synthesis lists the synchronizer and clock select instances
set excluded {}
set channel [open $::env(BUILD_DIR)/scan_exclude.txt]
foreach path [split [string trim [read $channel]] "\n"] {
  dict set excluded $path 0
}
close $channel

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set inside ""
  dict for {path count} $excluded {
    if {[string first "$path." $name] == 0} {
      set inside $path
    }
  }
  if {$inside ne ""} {
    dict incr excluded $inside
  }
  if {![string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  if {$inside ne ""} {
    incr kept
    continue
  }
  set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
dict for {path count} $excluded {
  if {!$count} {
    utl::error FLW 12 "no cell found in $path, which synthesis kept out of the chains"
  }
}
utl::info FLW 11 "$swapped flops swapped to $scan_cell, $kept kept out of the chains"
