# views for chip integration from the final database, one corner a session, so that each timing
# model carries only its own corner's delays
set platform $::env(FLOW_PLATFORM)
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)

switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set memories slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    error "handoff: no corner $corner"
  }
}
read_liberty $platform/lib/$cells.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_$memories.lib]] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $handoff
write_spef $handoff/sfb_bridge.$corner.spef
read_spef $handoff/sfb_bridge.$corner.spef

# The model leaves out the driving cell on the clock ports and the source latency, which the
# processor's own constraints supply; otherwise both would count twice at the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sfb_bridge_$corner $handoff/sfb_bridge.$corner.lib

# netlist and abstract once, with the slow corner; the constraints go out as written
if {$corner eq "slow"} {
  write_verilog $handoff/sfb_bridge.v
  write_abstract_lef -bloat_occupied_layers $handoff/sfb_bridge.lef
}
