set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners
# SS at 0.63 V and 100 C for setup, FF for hold. the sram has one typical view, which both corners read.
# a timing view is written with its one corner alone loaded (view_corner), since with several corners
# loaded the fast view gets slow clock-to-output delays.
set corners {SS FF}
if {[info exists ::view_corner]} {
  set corners [list $::view_corner]
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${corner}_nldm_*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
