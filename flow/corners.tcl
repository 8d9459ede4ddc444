# ASAP7 timing views at the slow and fast corners, for the stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_THREADS)

# The kit's libraries put timing groups on some output pins, which OpenSTA reports and ignores.
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The fast RVT gates ship in two releases; the older one matches the other views.
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}
