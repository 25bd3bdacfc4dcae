# paths and threads, with the slow and the fast corner's liberty, for the stages from the clock tree on
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

define_corners slow fast
foreach {corner cells memories} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_$memories.lib]] {
    read_liberty -corner $corner $lib
  }
}
