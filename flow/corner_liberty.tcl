# the standard cells of the flow's three flavours and the banks, at one corner
proc read_corner_liberty {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set tag [dict get {slow SS fast FF} $corner]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_${tag}_nldm_{211120,220122,220123}.lib*] {
    read_liberty $file
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}
