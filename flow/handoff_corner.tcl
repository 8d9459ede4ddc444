# Kit Liberty of one corner for the hand-off sessions (HANDOFF_CORNER is ss or ff)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set process [dict get {ss SS ff FF} $corner]

# The kit's libraries put timing groups on some output pins, which OpenSTA reports and ignores.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # The fast RVT gates ship in two releases; the older one matches the other views.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}

# The SRAM macros have a typical view only, which serves both corners.
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
