# paths, threads and the slow corner's liberty, for every stage
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
