Yosys reading of variable slices
================================

The mutants check first runs the bench on the RTL as Yosys reads it, and
that run failed although the bench passed on the RTL::

   error run: with no mutant on, run test=workload of sfb_bridge_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL far end cycle 139: write
   frame on vc 0 of burst #1: beat 1 strobe 30, expected 00

Yosys writes a store into a variable slice (``strobe_bits[8 * frame_beat
+: 8] <= w_strb``) as a select with a negative start that is wider than its
source. Verilator warns ``SELRANGE`` on it and then ignores the start, so
every strobe landed on beat 0. Icarus reads the same Yosys output as the
standard says. The AXI4 slave's strobe capture and the AXI4 master's
read-response capture now use constant slices under an explicit compare,
with the same behaviour, and the check runs on both readings. With the
bench's later additions the check catches 30 of 30 mutants over all modules
and 18 of 20 in control logic.
