set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners
# SS at 0.63 V and 100 C for setup, FF for hold. the sram has one typical view, which both corners read.
define_corners SS FF
foreach corner {SS FF} {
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
