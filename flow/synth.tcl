yosys -import

set top $::env(TOP)
set build $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries at the slow corner
set lvt_seq $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set lvt_logic [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set instantiated [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeram_256x64.lib]

# every cell as a black box, so that mapped cells keep their pin directions
foreach lib [list $lvt_seq {*}$lvt_logic {*}$instantiated] {
  read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions --threads $::env(YOSYS_THREADS) \
  {*}$::env(RTL_FILES)
hierarchy -check -top $top

# instances kept out of the scan chains
# the elaborated module names carry each instance's path, for example hic_sync$hic.u_bridge.u_request.
set wrappers [tee -q -s result.string select -list-mod {hic_sync$*} {hic_reset_sync$*} {hic_clock_mux$*}]
set channel [open $build/scan_exclude.txt w]
foreach module [split [string trim $wrappers] "\n"] {
  set module [string trim $module]
  set start [expr {[string first "\$$top." $module] + [string length $top] + 2}]
  puts $channel [string range $module $start end]
}
close $channel

synth -top $top -flatten -run :fine

# parallel-prefix adders
# the default carry map is a ripple chain, which misses 814 ps at 35 bits and more.
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -run fine:check -noabc

# register names kept for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops in lvt
# DFFHQx4 has no scan twin, so every rising-edge flop becomes DFFHQNx1 and can be swapped to SDFHx1.
dfflibmap -liberty $lvt_seq -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQx4_ASAP7_75t_L -dont_use SDF* -dont_use ICG*
opt

# logic in lvt
# no adder map, and no SLVT here: abc would take SLVT wherever it is faster at equal area. vt swaps are left
# to the timing repair after placement.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $lvt_logic {
  lappend liberty -liberty $lib
}
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
# abc's default script runs dc2, which rebuilds the prefix adders into ripple chains, so it is left out
set period $::env(CLOCK_PERIOD_PS)
set script "+strash;&get -n;&fraig -x;&put;scorr;&get -n;&dch -f;&nf -D $period;&put;buffer;upsize -D $period;dnsize -D $period;stime -p"
abc -script $script -constr $constraints {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
check -assert -mapped
set area_liberty {}
foreach lib [list $lvt_seq {*}$lvt_logic {*}$instantiated] {
  lappend area_liberty -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$area_liberty

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
