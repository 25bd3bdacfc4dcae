# the stock synthesis script has no step between its generic flip-flops and
# their mapping, so clock gates go in through a wrapper on dfflibmap
yosys -import
rename dfflibmap kit_dfflibmap
proc dfflibmap {args} {
  uplevel #0 [list source $::env(SFB_ROOT)/flow/clock_gates.tcl]
  kit_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
